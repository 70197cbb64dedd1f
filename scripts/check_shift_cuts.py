#!/usr/bin/env python3
"""Proof behind the shift mode's cuts of hold checks at scan flops' D pins and clock gates' ENA pins.

The shift SDC cuts hold to the D pin of every scan flop, and to the ENA pin of every clock gate, whose SE
pin the timer holds at 1 in that mode. That is sound only if, with SE at 1, a scan flop's next state does
not depend on D and a clock gate's latch does not depend on ENA. This script reads the Liberty files
given and evaluates, over every value of the other inputs:
  - for each cell matching --flops, its ff group's next_state: with SE at 1 the same for D at 0 and at 1,
    with SE at 0 following D;
  - for each cell matching --gates, its statetable: with SE at 1 the same for ENA low and high, with SE
    at 0 and the clock low following ENA.
The second half of each (SE at 0) shows that the pins are the ones meant. A cell without the group, a pin
missing from it, an expression or row it cannot read, or no cell of a kind at all, fails.
"""
import argparse
import fnmatch
import gzip
import itertools
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cells(text):
    """(name, body) for every cell group, by brace matching."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"cell {match.group(1)}: unbalanced braces")
        yield match.group(1), text[match.end():index - 1]


def python_expression(expression):
    """A Liberty Boolean expression (! ' * & + | ^, parentheses) as Python, and its variable names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!'*&+|^()]|\S", expression)
    names = set()
    out = []
    for token in tokens:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            names.add(token)
            out.append(f"v[{token!r}]")
        elif token == "!":
            out.append(" not ")
        elif token in "*&":
            out.append(" and ")
        elif token in "+|":
            out.append(" or ")
        elif token == "^":
            out.append(" != ")
        elif token in "()":
            out.append(token)
        else:
            raise ValueError(f"cannot read '{token}' in '{expression}'")
    return "".join(out), names


def check_cell(name, body):
    match = re.search(r"\bff\s*\([^)]*\)\s*\{[^}]*?next_state\s*:\s*\"([^\"]+)\"", body)
    if not match:
        return f"{name}: no ff group with a next_state"
    expression, names = python_expression(match.group(1))
    for pin in ("SE", "D"):
        if pin not in names:
            return f"{name}: next_state '{match.group(1)}' has no {pin}"
    code = compile(expression, name, "eval")
    others = sorted(names - {"SE", "D"})
    for values in itertools.product((False, True), repeat=len(others)):
        v = dict(zip(others, values))
        shifted = [eval(code, {}, {"v": {**v, "SE": True, "D": d}}) for d in (False, True)]
        if shifted[0] != shifted[1]:
            return f"{name}: with SE at 1 the next state follows D ({dict(zip(others, values))})"
        functional = [eval(code, {}, {"v": {**v, "SE": False, "D": d}}) for d in (False, True)]
        if functional[0] == functional[1]:
            return f"{name}: with SE at 0 the next state does not follow D ({dict(zip(others, values))})"
    return None


def statetable_output(rows, names, values):
    """The output of the first row that matches values ({name: 'L' or 'H'}), or None."""
    for inputs, output in rows:
        if all(level in ("-", values[name]) for name, level in zip(names, inputs)):
            return output
    return None


def check_gate(name, body):
    match = re.search(r"\bstatetable\s*\(\s*\"([^\"]+)\"\s*,\s*\"([^\"]+)\"\s*\)\s*\{\s*\\?\s*table\s*:\s*\"([^\"]+)\"", body)
    if not match:
        return f"{name}: no statetable"
    names = match.group(1).split()
    for pin in ("SE", "ENA"):
        if pin not in names:
            return f"{name}: statetable has no {pin}"
    rows = []
    for row in match.group(3).replace("\\", " ").split(","):
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(names) or len(parts[2]) != 1:
            raise ValueError(f"cannot read statetable row '{row.strip()}'")
        if any(level not in ("L", "H", "-") for level in parts[0]):
            raise ValueError(f"cannot read statetable row '{row.strip()}'")
        rows.append((parts[0], parts[2][0]))
    others = [pin for pin in names if pin not in ("SE", "ENA")]
    for values in itertools.product("LH", repeat=len(others)):
        v = dict(zip(others, values))
        shifted = [statetable_output(rows, names, {**v, "SE": "H", "ENA": e}) for e in "LH"]
        if None in shifted or shifted[0] != shifted[1]:
            return f"{name}: with SE at 1 the latch follows ENA ({v})"
        functional = [statetable_output(rows, names, {**v, "SE": "L", "ENA": e}) for e in "LH"]
        if v.get("CLK") == "L" and (None in functional or functional[0] == functional[1]):
            return f"{name}: with SE at 0 and the clock low the latch does not follow ENA ({v})"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flops", default="SDF*", help="scan flop name pattern (default SDF*)")
    parser.add_argument("--gates", default="ICG*", help="clock gate name pattern (default ICG*)")
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()
    checked = {"flops": 0, "gates": 0}
    errors = []
    for path in args.liberty:
        try:
            text = read(path)
        except OSError as error:
            errors.append(f"{path}: {error}")
            continue
        for name, body in cells(text):
            if fnmatch.fnmatchcase(name, args.flops):
                kind, check = "flops", check_cell
            elif fnmatch.fnmatchcase(name, args.gates):
                kind, check = "gates", check_gate
            else:
                continue
            checked[kind] += 1
            try:
                error = check(name, body)
            except (ValueError, SyntaxError) as problem:
                error = f"{name}: {problem}"
            if error:
                errors.append(f"{path}: {error}")
    for error in errors:
        print(f"shift_cuts: {error}")
    for kind, pattern in (("flops", args.flops), ("gates", args.gates)):
        if not checked[kind]:
            errors.append(kind)
            print(f"shift_cuts: no cell matches {pattern}")
    if errors:
        print(f"shift_cuts: FAIL, {len(errors)} problems in {checked['flops']} scan flops and {checked['gates']} clock gates")
        return 1
    print(f"shift_cuts: pass, {checked['flops']} scan flops and {checked['gates']} clock gates: "
          "with SE at 1 no next state depends on D and no gate's latch on ENA")
    return 0


if __name__ == "__main__":
    sys.exit(main())
