#!/usr/bin/env python3
"""Join timing views written at several input slews into one view.

write_timing_model gives each setup and hold arc as one number, timed with the
input slew that the session sets on every data input. A partition's view
written at an ideal edge then holds only for a sharp edge at the pin: in the
top, a pin reached with 143 ps of slew at SS needed 37 ps more setup than
the view said. The flow therefore writes the view once per slew, and this
script turns each scalar setup and hold constraint into a table over the
constrained pin's transition. Everything else must be equal in every input
view, or the script fails.

write_timing_model also times without the SDC's derates (on the slice's
core_rst_n, 104.6 ps of setup against 136.4 ps with them). The session
therefore writes, for each slew, each input's setup and hold slack with and
without the derates, and the difference is added to that input's setup and
hold constraints.

An output that the partition holds at a constant (a tie cell behind its port
buffer) has no arc in the view, and the level above then sees no drive on
it: its repair took such a pin for an ideal driver and laid 41 fF of wire
after it, and flat timing of R28's base outline read 329.9 ps of slew at SS
at the far end, against 320 ps. Every output pin without an arc therefore
gets a max_capacitance of 23.04 fF, the load at which the partitions' BUFx2
port buffer gives 137 ps at SS, so that the level above buffers the net
near the pin.

Usage: view_tables.py OUT SLEW:VIEW:SLACKS ...   (slews in the view's time unit)
A SLACKS file has one line per input: name, setup and hold slack with the
derates, setup and hold slack without them ('INF' where nothing is timed).
"""
import re
import sys

TEMPLATE = "constraint_slew"
CONSTANT_OUTPUT_MAX_CAPACITANCE = 23.04
SCALAR = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]+)"\);\s*$')


def fail(message):
    sys.exit(f"view_tables: {message}")


def read_slacks(path):
    """Setup and hold corrections of each input: slack without the derates
    less slack with them, 0 where either is not timed."""
    result = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"{path}:{number}: expected 5 fields, got '{line.strip()}'")
            name, values = fields[0], fields[1:]
            try:
                setup_der, hold_der, setup_nom, hold_nom = (float(value) for value in values)
            except ValueError:
                fail(f"{path}:{number}: unreadable slack in '{line.strip()}'")
            setup = setup_nom - setup_der if abs(setup_der) < 1e20 and abs(setup_nom) < 1e20 else 0.0
            hold = hold_nom - hold_der if abs(hold_der) < 1e20 and abs(hold_nom) < 1e20 else 0.0
            if setup < -0.5 or hold < -0.5:
                fail(f"{path}:{number}: the derates improve {name} ({setup:.1f}, {hold:.1f} ps)")
            result[name] = (max(setup, 0.0), max(hold, 0.0))
    if not result:
        fail(f"{path} lists no input")
    return result


PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{\s*$')
TYPE = re.compile(r'^\s*timing_type : (\w+);\s*$')
CAPACITANCE = re.compile(r'^(\s*)capacitance : [0-9.]+;\s*$')


def limit_constant_outputs(lines):
    """Give each output pin without a timing group a max_capacitance."""
    result = []
    limited = []
    i = 0
    while i < len(lines):
        match = PIN.match(lines[i])
        if (match and i + 3 < len(lines)
                and lines[i + 1].strip() == "direction : output;"
                and CAPACITANCE.match(lines[i + 2])
                and lines[i + 3].strip() == "}"):
            indent = CAPACITANCE.match(lines[i + 2]).group(1)
            result.extend(lines[i:i + 3])
            result.append(f"{indent}max_capacitance : {CONSTANT_OUTPUT_MAX_CAPACITANCE:.4f};")
            result.append(lines[i + 3])
            limited.append(match.group(1))
            i += 4
            continue
        result.append(lines[i])
        i += 1
    return result, limited


def main(argv):
    if len(argv) < 4:
        fail("usage: view_tables.py OUT SLEW=VIEW SLEW=VIEW ...")
    out = argv[1]
    views = []
    corrections = {}
    for arg in argv[2:]:
        parts = arg.split(":")
        if len(parts) != 3:
            fail(f"'{arg}' is not SLEW:VIEW:SLACKS")
        slew, path, slacks = float(parts[0]), parts[1], parts[2]
        with open(path) as handle:
            views.append((slew, handle.read().splitlines()))
        corrections[slew] = read_slacks(slacks)
    views.sort(key=lambda view: view[0])
    slews = [slew for slew, _ in views]
    if slews[0] != 0 or len(set(slews)) != len(slews):
        fail(f"the slews must start at 0 and differ: {slews}")
    base = views[0][1]
    for slew, lines in views[1:]:
        if len(lines) != len(base):
            fail(f"the view at {slew} has {len(lines)} lines, the one at 0 has {len(base)}")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    result = []
    tables = 0
    corrected = set()
    template_done = False
    pin = None
    kind = None
    i = 0
    while i < len(base):
        line = base[i]
        if PIN.match(line):
            pin = PIN.match(line).group(1)
        if TYPE.match(line):
            kind = TYPE.match(line).group(1)
        scalar = SCALAR.match(line)
        if scalar and i + 1 < len(base) and VALUES.match(base[i + 1]):
            indent, edge = scalar.groups()
            values = []
            for slew, lines in views:
                if SCALAR.match(lines[i]) is None or lines[i].strip() != line.strip():
                    fail(f"line {i + 1} differs in the view at {slew}: {lines[i].strip()}")
                match = VALUES.match(lines[i + 1])
                if match is None:
                    fail(f"line {i + 2} of the view at {slew} has no single value")
                value = float(match.group(2))
                if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                    if pin not in corrections[slew]:
                        fail(f"no slacks for {pin} at {slew}")
                    setup, hold = corrections[slew][pin]
                    value += setup if kind.startswith("setup") else hold
                    corrected.add(pin)
                values.append(value)
            inner = VALUES.match(base[i + 1]).group(1)
            result.append(f"{indent}{edge}_constraint({TEMPLATE}) {{")
            result.append(f'{inner}index_1("{index}");')
            result.append(f'{inner}values("{", ".join(f"{value:.5f}" for value in values)}");')
            tables += 1
            i += 2
            continue
        for slew, lines in views[1:]:
            if lines[i] != line:
                fail(f"line {i + 1} differs in the view at {slew}: '{lines[i].strip()}' against '{line.strip()}'")
        result.append(line)
        if not template_done and line.strip().startswith("lu_table_template("):
            # The new template goes before the first of the view's own.
            result.insert(len(result) - 1, f"  lu_table_template({TEMPLATE}) {{")
            result.insert(len(result) - 1, "    variable_1 : constrained_pin_transition;")
            result.insert(len(result) - 1, f'    index_1("{index}");')
            result.insert(len(result) - 1, "  }")
            template_done = True
        i += 1
    if not template_done:
        fail("the view has no lu_table_template to put the new one beside")
    if tables == 0:
        fail("the view has no scalar setup or hold constraint")
    result, limited = limit_constant_outputs(result)
    with open(out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    worst = max(corrections[0.0].values(), key=lambda pair: pair[0])
    print(f"view_tables: {out}: {tables} constraints tabled over input slews {slews}, "
          f"derates added on {len(corrected)} inputs (setup up to {worst[0]:.1f} ps at an ideal edge), "
          f"max_capacitance {CONSTANT_OUTPUT_MAX_CAPACITANCE} on {len(limited)} outputs without arcs"
          + (f" ({', '.join(limited)})" if limited else ""))


if __name__ == "__main__":
    main(sys.argv)
