#!/usr/bin/env python3
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

CONTEXTS = 2

# registers of the synthesized netlist at one, two and three contexts were 8,977, 13,002 and
# 17,021, so two contexts must land between the midpoints
REGISTER_RANGE = (11_000, 15_000)
REGISTER_CELL = re.compile(r"^\s*(sg13g2_s?df\w+|sg13g2_dl[hl]\w+)\s", re.M)


def parameter_default(path):
    found = re.findall(r"parameter\s+(?:int\s+)?THREADS\s*=\s*(\d+)", path.read_text())
    if len(found) != 1:
        return None, f"{len(found)} defaults of THREADS"
    return int(found[0]), f"THREADS defaults to {found[0]}"


def bench_value(path):
    found = re.findall(r"localparam\s+(?:int\s+)?THREADS\s*=\s*(\d+)", path.read_text())
    overrides = re.findall(r"\bcore\s*#\s*\(", path.read_text())
    if overrides:
        return None, "the bench overrides the core's parameters"
    if len(found) != 1:
        return None, f"{len(found)} definitions of THREADS"
    return int(found[0]), f"the bench has THREADS = {found[0]}"


def make_values(path):
    found = re.findall(r"^\s*THREADS\s*[:?]?=\s*(\S+)", path.read_text(), re.M)
    if not found:
        return [(None, "no THREADS assignment")]
    return [(int(value) if value.isdigit() else None, f"THREADS = {value}") for value in found]


def design_values(path):
    design = json.loads(path.read_text())
    results = []
    if design.get("top") != "core":
        results.append((None, f"top is {design.get('top')}"))
    for where in (design, design.get("bench") or {}):
        for define in where.get("defines") or []:
            if "THREADS" in str(define):
                results.append((None, f"define {define}"))
    return results or [(CONTEXTS, "no override")]


def config_values(path):
    config = tomllib.loads(path.read_text())
    value = config.get("vars", {}).get("THREADS")
    if value is not None and str(value) != str(CONTEXTS):
        return [(None, f"vars.THREADS = {value}")]
    text = path.read_text()
    if re.search(r"THREADS\s*=\s*(?!%d\b)\d" % CONTEXTS, text):
        return [(None, "THREADS set to another value")]
    return [(CONTEXTS, "no override")]


def netlist_values(path):
    text = path.read_text()
    results = []

    port = re.search(r"^\s*output\s*\[(\d+):0\]\s*fetch_ready\s*;", text, re.M)
    if port:
        width = int(port.group(1)) + 1
        results.append((width, f"fetch_ready is {width} bits wide"))
    elif re.search(r"^\s*output\s+fetch_ready\s*;", text, re.M):
        results.append((1, "fetch_ready is 1 bit wide"))
    else:
        results.append((None, "no fetch_ready port"))

    files = {int(index) for index in re.findall(r"g_regfile\\?\[(\d+)\\?\]", text)}
    results.append((len(files) or None, f"{len(files)} register file instances"))

    registers = len(REGISTER_CELL.findall(text))
    low, high = REGISTER_RANGE
    inside = CONTEXTS if low <= registers <= high else None
    results.append((inside, f"{registers} registers, expected {low} to {high}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="thread contexts of the RTL, make files, sign-off set-up and netlists")
    parser.add_argument("--rtl", type=Path, default=Path("rtl/core.sv"))
    parser.add_argument("--bench", type=Path, default=Path("tb/core_tb.sv"))
    parser.add_argument("--make", type=Path, nargs="+", default=[Path("Makefile"), Path("tools/tools.mk")])
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--config", type=Path, nargs="+", default=sorted(Path("signoff").glob("*.toml")))
    parser.add_argument("--netlist", type=Path, nargs="+", default=[Path("build/flow/core/synth/core.v")])
    args = parser.parse_args()

    sources = [(args.rtl, lambda path: [parameter_default(path)]), (args.bench, lambda path: [bench_value(path)]),
               (args.design, design_values)]
    sources += [(path, make_values) for path in args.make]
    sources += [(path, config_values) for path in args.config]
    sources += [(path, netlist_values) for path in args.netlist]

    missing = [str(path) for path, _ in sources if not path.is_file()]
    if missing:
        print(f"check_threads: missing {', '.join(missing)}", file=sys.stderr)
        return 2

    failures = 0
    for path, read in sources:
        for value, detail in read(path):
            verdict = "PASS" if value == CONTEXTS else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {path}: {detail}")

    print(f"check_threads: {'FAIL' if failures else 'PASS'}, THREADS = {CONTEXTS}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
