#!/usr/bin/env python3
"""Proof behind the shift-mode hold exception on scan flops' D inputs.

Every SDFH cell in the given Liberty files must take its next state from SI, whatever D is, while SE is
high, and from D while SE is low. A file without such a cell, or a function that cannot be read, fails.
"""
import gzip
import itertools
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def scan_cells(text):
    """Name, clock and next-state function of each SDFH cell."""
    cells = []
    starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        if not match.group(1).startswith("SDFH"):
            continue
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        ff = re.search(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S)
        if ff is None:
            cells.append((match.group(1), None, None, None))
            continue
        clocked_on = re.search(r'clocked_on\s*:\s*"([^"]*)"', ff.group(3))
        next_state = re.search(r'next_state\s*:\s*"([^"]*)"', ff.group(3))
        cells.append((match.group(1), ff.group(1),
                      clocked_on.group(1) if clocked_on else None,
                      next_state.group(1) if next_state else None))
    return cells


def evaluate(function, values):
    """Liberty Boolean function: ! and ' for not, * and & for and, + and | for or, ^ for xor."""
    compact = re.sub(r"\s+", "", function)
    tokens = re.findall(r"[A-Za-z_]\w*|[!'*&+|^()01]", compact)
    if "".join(tokens) != compact:
        raise ValueError(f"unread characters in '{function}'")
    python = []
    for token in tokens:
        if token in ("!",):
            python.append(" not ")
        elif token == "'":
            python.append(" ^ True ")
        elif token in ("*", "&"):
            python.append(" and ")
        elif token in ("+", "|"):
            python.append(" or ")
        elif token == "^":
            python.append(" != ")
        elif token in ("(", ")"):
            python.append(token)
        elif token in ("0", "1"):
            python.append(" True " if token == "1" else " False ")
        else:
            if token not in values:
                raise ValueError(f"unknown pin {token} in '{function}'")
            python.append(f" {values[token]} ")
    return bool(eval("".join(python), {"__builtins__": {}}, {}))


def main(paths):
    checked = 0
    failures = 0
    for path in paths:
        cells = scan_cells(read_text(path))
        if not cells:
            print(f"FAIL scan hold proof: no SDFH cell in {path}")
            failures += 1
            continue
        for name, _, clocked_on, function in cells:
            if function is None or clocked_on is None:
                print(f"FAIL scan hold proof: {name} in {path} has no readable flip-flop function")
                failures += 1
                continue
            try:
                for d, si in itertools.product((False, True), repeat=2):
                    shift = evaluate(function, {"D": d, "SI": si, "SE": True})
                    if shift != evaluate(function, {"D": not d, "SI": si, "SE": True}):
                        raise ValueError(f"D changes the next state with SE=1 (SI={int(si)})")
                    if shift == evaluate(function, {"D": d, "SI": not si, "SE": True}):
                        raise ValueError(f"SI does not set the next state with SE=1 (D={int(d)})")
                    capture = evaluate(function, {"D": d, "SI": si, "SE": False})
                    if capture == evaluate(function, {"D": not d, "SI": si, "SE": False}):
                        raise ValueError(f"D does not set the next state with SE=0 (SI={int(si)})")
            except Exception as error:
                print(f"FAIL scan hold proof: {name} in {path}: {error}")
                failures += 1
                continue
            checked += 1
    if failures:
        return 1
    if checked == 0:
        print("FAIL scan hold proof: no cell checked")
        return 1
    print(f"PASS scan hold proof: {checked} SDFH cells in {len(paths)} Liberty files take SI and "
          "ignore D while SE is high, and take D while SE is low")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("FAIL scan hold proof: no Liberty file given")
        sys.exit(1)
    sys.exit(main(sys.argv[1:]))
