#!/usr/bin/env python3
"""Hand-off SDC of one mode at one corner, and its check.

The register clock pin whose arrival is the mean differs by corner, so each corner has its own file.

  handoff_sdc.py write --sdc constraints/func.sdc --session S_slow.txt --out core_func_slow.sdc
  handoff_sdc.py check --sdc core_func_slow.sdc --original S_slow.txt --handoff H_slow.txt
"""
import argparse
import re
import sys

TOLERANCE_NS = 0.001
SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")
REFERENCE_LINE = re.compile(r"^\s*set\s+(\S+)\s+\[\s*at_mean_arrival\s+(\S+)\s*\]\s*$")
# what only the sign-off command's procedures provide
PROCEDURES = re.compile(r"at_mean_arrival|mean_clock_arrival|/opt/signoff")


class SessionError(Exception):
    pass


def tcl_words(line):
    """Splits one line written by Tcl's list command into its elements."""
    words, i, n = [], 0, len(line)
    while i < n:
        if line[i].isspace():
            i += 1
            continue
        if line[i] == "{":
            depth, j = 1, i + 1
            while j < n and depth:
                if line[j] == "{":
                    depth += 1
                elif line[j] == "}":
                    depth -= 1
                j += 1
            if depth:
                raise SessionError(f"unbalanced braces: {line}")
            words.append(line[i + 1:j - 1])
            i = j
        else:
            j = i
            while j < n and not line[j].isspace():
                if line[j] in '{}"\\':
                    raise SessionError(f"a word this reader does not take: {line}")
                j += 1
            words.append(line[i:j])
            i = j
    return words


def read_session(path):
    session = {"corner": None, "sdc": None, "references": {}, "slack": {}, "constant": {}, "complete": False}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if session["complete"]:
                raise SessionError(f"{path}:{number}: a line after the end")
            words = tcl_words(line.strip())
            kind = words[0]
            if kind == "corner" and len(words) == 2:
                session["corner"] = words[1]
            elif kind == "sdc" and len(words) == 2:
                session["sdc"] = words[1]
            elif kind == "reference" and len(words) == 3:
                session["references"][words[1]] = " ".join(words[2].split())
            elif kind == "slack" and len(words) == 4:
                session["slack"][words[1]] = (number_of(words[2], path, number), number_of(words[3], path, number))
            elif kind == "constant" and len(words) == 3:
                session["constant"][words[1]] = words[2]
            elif kind == "end" and len(words) == 1:
                session["complete"] = True
            else:
                raise SessionError(f"{path}:{number}: unread line: {line.strip()}")
    if not session["complete"]:
        raise SessionError(f"{path}: cut short, no end line")
    if session["corner"] is None or not session["slack"]:
        raise SessionError(f"{path}: no corner or no port slack")
    return session


def number_of(text, path, number):
    try:
        return float(text)
    except ValueError:
        raise SessionError(f"{path}:{number}: not a number: {text}") from None


def write(args):
    session = read_session(args.session)
    if session["sdc"] != args.sdc:
        print(f"FAIL session: {args.session} was run on {session['sdc']}, not on {args.sdc}")
        return 1
    resolved = session["references"]
    failed = False
    with open(args.sdc) as handle:
        lines = handle.read().split("\n")
    out = [
        f"# Hand-off constraints written by scripts/handoff_sdc.py from {args.sdc} for the {session['corner']} corner.",
        "# The port delays count from the mean clock arrival at the registers of the routed layout at",
        "# that corner, given as the register clock pin whose arrival is the mean.",
        "",
    ]
    used = set()
    for line in lines:
        source = SOURCE_LINE.match(line)
        reference = REFERENCE_LINE.match(line)
        if source and PROCEDURES.search(line):
            out.append("# (no procedures are sourced: the references below are resolved)")
        elif reference:
            name, clock = reference.groups()
            if name not in resolved:
                print(f"FAIL reference: {name} was not resolved by the session")
                failed = True
                continue
            used.add(name)
            out.append(f"# mean arrival of {clock} at its registers")
            out.append(f"set {name} {{{resolved[name]}}}")
        elif source or PROCEDURES.search(line):
            print(f"FAIL line: needs a file or procedure outside the hand-off: {line.strip()}")
            failed = True
        else:
            out.append(line)
    if failed or not used:
        if not used:
            print(f"FAIL reference: {args.sdc} has no reference to resolve")
        return 1
    out += ["", "# the routed clock tree is timed as built", "set_propagated_clock [all_clocks]", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"wrote {args.out}: {len(used)} references resolved at the {session['corner']} corner")
    return 0


def check(args):
    failures = []
    with open(args.sdc) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if SOURCE_LINE.match(code) or PROCEDURES.search(code):
                failures.append(f"FAIL self-contained: line {number} needs the sign-off command's procedures: {line.strip()}")
    try:
        before = read_session(args.original)
        after = read_session(args.handoff)
    except (OSError, SessionError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    corner = before["corner"]
    if after["corner"] != corner:
        failures.append(f"FAIL corners: constraints timed at {corner}, hand-off SDC at {after['corner']}")
    if after["sdc"] != args.sdc:
        failures.append(f"FAIL session: {args.handoff} was run on {after['sdc']}, not on {args.sdc}")
    if after["references"]:
        failures.append(f"FAIL self-contained: the hand-off session found procedure calls")
    if set(before["slack"]) != set(after["slack"]) or before["constant"] != after["constant"]:
        failures.append("FAIL ports: the hand-off SDC times other ports or constants")
    compared = 0
    worst = 0.0
    for port in sorted(set(before["slack"]) & set(after["slack"])):
        for index, kind in enumerate(("setup", "hold")):
            a, b = before["slack"][port][index], after["slack"][port][index]
            difference = 0.0 if a == b else abs(a - b)
            if difference != difference or difference > TOLERANCE_NS:
                failures.append(f"FAIL slack: {port} {kind} at {corner}: {a:.4f} with the constraints, {b:.4f} with the hand-off SDC")
            else:
                worst = max(worst, difference)
            compared += 1
    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more failures")
    if failures:
        return 1
    print(f"PASS hand-off SDC {args.sdc}: self-contained; {compared} port slacks at the {corner} corner "
          f"agree with the constraints within {worst * 1000:.2f} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    w = commands.add_parser("write")
    w.add_argument("--sdc", required=True)
    w.add_argument("--session", required=True)
    w.add_argument("--out", required=True)
    c = commands.add_parser("check")
    c.add_argument("--sdc", required=True)
    c.add_argument("--original", required=True)
    c.add_argument("--handoff", required=True)
    args = parser.parse_args()
    try:
        return write(args) if args.command == "write" else check(args)
    except (OSError, SessionError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
