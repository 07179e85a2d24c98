def pending_keys(path):
    """Returns the first word of every row of a pending list, skipping blank lines and comments."""
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys
