#!/usr/bin/env python3
"""Checks that make signoff builds every file a sign-off configuration reads before the run that reads it.

make signoff (flow/signoff.sh) runs its steps in this order: the slice's layout targets, the slice's
configurations, the top's layout targets, then the top's configurations. This script takes the same steps
in the same order, and make's database (make -qp) for the dependencies of the targets:

    signoff_inputs.py --database DB make:TARGET... config:signoff-NAME... make:... config:...

A make step makes every file that its targets depend on, directly or through other targets. A
configuration's run makes build/signoff/NAME/report.json. Each configuration, with the files it includes
and the design description it names, is read for every string that is a path (no blank and a '/' in it,
after its [vars] are put in, [vars] itself left out). A path in build/ must be made by an earlier step; any other path must be in
the checkout. Paths under $PDK_ROOT or $FLOW_HOME belong to the kit and the flow's installation and are
counted, not checked. A design description in build/ does not exist before the build, so the files it
names are not read, and the script says so.

Exit status 0 only when every path is accounted for; an unreadable file, an unknown target or an unparsed
database fails.
"""
import argparse
import fnmatch
import glob
import json
import os
import re
import sys
import tomllib

RULE = re.compile(r"^([^\s#:=][^:=]*?)::?(?![=])\s*(.*)$")


def read_database(path):
    """Returns {target: [prerequisites]} from the output of make -qp, explicit and pattern rules."""
    rules = {}
    with open(path) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not line or line[0] in "\t#" or line.startswith("define ") or " = " in line or ":=" in line:
                continue
            match = RULE.match(line)
            if not match:
                continue
            prerequisites = match.group(2).replace("|", " ").split()
            for target in match.group(1).split():
                rules.setdefault(target, []).extend(prerequisites)
    return rules


def prerequisites_of(rules, patterns, node):
    """The node's prerequisites, by its explicit rule, else by the first pattern rule whose target fits."""
    if node in rules and (rules[node] or not patterns):
        return rules[node]
    for target, prerequisites in patterns:
        prefix, suffix = target.split("%", 1)
        if node.startswith(prefix) and node.endswith(suffix) and len(node) >= len(prefix) + len(suffix):
            stem = node[len(prefix):len(node) - len(suffix)]
            return [p.replace("%", stem) for p in prerequisites]
    return rules.get(node, [])


def reachable(rules, patterns, targets):
    seen, stack = set(), list(targets)
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        stack.extend(prerequisites_of(rules, patterns, node))
    return seen


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def expand(text, variables):
    for name in sorted(variables, key=len, reverse=True):
        text = text.replace("$" + name, str(variables[name]))
    return text


def configuration_paths(path, notes):
    """Every path that the configuration, its included files and its design description name."""
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    variables = config.get("vars", {})
    documents = [config]
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        with open(expand(include, variables), "rb") as stream:
            documents.append(tomllib.load(stream))
    paths = []
    for document in documents:
        # [vars] holds the parts of paths, which are checked where they are put in.
        for text in strings({key: value for key, value in document.items() if key != "vars"}):
            text = expand(text, variables)
            if "/" in text and not re.search(r"\s", text):
                paths.append(text)
    design = expand(config.get("design", "design.json"), variables)
    if design.startswith("build/"):
        notes.append(f"{design} is made by the build; the files it names are not read here")
    else:
        with open(design) as stream:
            for text in strings(json.load(stream)):
                if "/" in text and not re.search(r"\s", text):
                    paths.append(text)
    return config.get("name", os.path.splitext(os.path.basename(path))[0]), sorted(set(paths))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--database", required=True, help="output of make -qp")
    parser.add_argument("--configs-dir", default="signoff")
    parser.add_argument("steps", nargs="+", help="make:TARGET or config:signoff-NAME, in run order")
    args = parser.parse_args()

    rules = read_database(args.database)
    if "signoff-layouts" not in rules:
        print(f"FAIL {args.database}: no rule for signoff-layouts, so the database was not read")
        return 1
    # Match-anything rules (make's built-in version control rules) make nothing here and would never end.
    patterns = [(target, prerequisites) for target, prerequisites in rules.items() if "%" in target and target != "%"]

    made, missing, checked, kit = set(), 0, 0, 0
    for step in args.steps:
        kind, _, name = step.partition(":")
        if kind == "make":
            if name not in rules:
                print(f"FAIL make step {name}: no such target")
                missing += 1
                continue
            made |= reachable(rules, patterns, [name])
        elif kind == "config" and name.startswith("signoff-"):
            path = os.path.join(args.configs_dir, name[len("signoff-"):] + ".toml")
            notes = []
            try:
                config_name, paths = configuration_paths(path, notes)
            except (OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
                print(f"FAIL {path}: {error}")
                missing += 1
                continue
            unmade = []
            for text in paths:
                if text.startswith(("$PDK_ROOT", "$FLOW_HOME")):
                    kit += 1
                elif text.startswith("build/"):
                    checked += 1
                    if not any(fnmatch.fnmatchcase(file, text) for file in made):
                        unmade.append(f"{text} (no earlier step makes it)")
                else:
                    checked += 1
                    if not glob.glob(text):
                        unmade.append(f"{text} (not in the checkout)")
            for line in unmade:
                print(f"FAIL {path}: {line}")
            for note in notes:
                print(f"note {path}: {note}")
            if not unmade:
                print(f"ok   {path}: {len(paths)} paths made or present before its run")
            missing += len(unmade)
            made.add(f"build/signoff/{config_name}/report.json")
        else:
            print(f"FAIL step {step}: neither make:TARGET nor config:signoff-NAME")
            missing += 1
    print(f"{checked} paths checked, {kit} of the kit not checked, {missing} failed")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
