#!/usr/bin/env python3
# Usage: scripts/liberty_bad_input.py GOOD.lib BAD.lib
import re
import sys


def pin_span(text, name):
    start = text.index(f'pin("{name}")')
    depth = 0
    for at in range(text.index("{", start), len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return start, at + 1
    raise ValueError(f"pin {name} is not closed")


def edit_pin(text, name, change):
    start, end = pin_span(text, name)
    changed = change(text[start:end])
    if changed == text[start:end]:
        raise ValueError(f"no change made to pin {name}")
    return text[:start] + changed + text[end:]


def later_setup(pin):
    # every setup value of the pin 300 ps later
    head, setup = pin.split("timing_type : setup_rising;", 1)
    setup = re.sub(r"(?<=[\"(,])(-?\d+\.\d+)", lambda match: f"{float(match.group(1)) + 0.3:.5f}", setup)
    return head + "timing_type : setup_rising;" + setup


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    text = edit_pin(text, "bus_resp_valid", later_setup)
    text = edit_pin(text, "fetch_valid", lambda pin: pin.replace('related_pin : "clk";', 'related_pin : "ring_clk";'))
    text = edit_pin(text, "clk", lambda pin: re.sub(r"\n\s*capacitance : [^;]*;", "", pin, count=1))
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
