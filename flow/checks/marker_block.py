"""The generated block of a sign-off configuration: its lines from a begin marker to an end marker."""


def replace_block(text, begin, end, lines, name):
    """The text with its one block from begin to end replaced by lines, which hold both markers."""
    if text.count(begin) != 1 or text.count(end) != 1:
        raise ValueError(f"{name}: no single block between '{begin}' and '{end}'")
    first = text.index(begin)
    last = text.index(end) + len(end)
    return text[:first] + "\n".join(lines) + text[last:]
