#!/usr/bin/env python3
"""Join timing views written at several input transitions into one view.

write_timing_model gives each setup and hold arc one value, worked out at the
input transition that the SDC sets (none: 0 ps). A level's inputs reach it with
the slew that the level above gives them, which moved a slice's setup arc by
45 ps at SS between 0 and 200 ps. This script takes the views of one level and
corner written at the transitions in TRANSITIONS (every other line alike) and
writes one view in which each input's constraint is a table over the
constrained pin's transition, and each data input has a max_transition of the
last transition, the input transition budget (supply pins keep none), so that the level above is held
to the range that the tables cover.

usage: liberty_slew.py OUTPUT BUDGET SLEW=VIEW [SLEW=VIEW ...]
"""
import re
import sys

TEMPLATE = "fvc_input_transition"
VALUE = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\) \{\n\s*values\("([-0-9.eE+]+)"\);\n(\s*)\}\n', re.M)


def refuse(message):
    print(f"liberty_slew: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) < 4:
        refuse(__doc__.strip().splitlines()[-1])
    output, budget = argv[1], float(argv[2])
    views = []
    for item in argv[3:]:
        slew, _, path = item.partition("=")
        with open(path) as handle:
            views.append((float(slew), path, handle.read()))
    slews = [slew for slew, _, _ in views]
    if slews != sorted(set(slews)) or slews[0] != 0.0 or slews[-1] != budget:
        refuse(f"transitions {slews} must rise from 0 to the budget {budget}")

    # Every view must be the same text but for its constraint values.
    skeletons = [VALUE.sub(lambda m: f"{m.group(1)}{m.group(2)}_constraint(scalar) {{ X }}\n", text)
                 for _, _, text in views]
    for (slew, path, _), skeleton in zip(views[1:], skeletons[1:]):
        if skeleton != skeletons[0]:
            refuse(f"{path} (at {slew} ps) differs from {views[0][1]} in more than its constraint values")
    values = [[float(m.group(3)) for m in VALUE.finditer(text)] for _, _, text in views]
    if not values[0]:
        refuse(f"{views[0][1]} has no scalar constraint")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    base = views[0][2]
    count = iter(range(len(values[0])))

    def table(match):
        number = next(count)
        row = ", ".join(f"{column[number]:.5f}" for column in values)
        indent, inner = match.group(1), match.group(4)
        return (f"{indent}{match.group(2)}_constraint({TEMPLATE}) {{\n"
                f"{inner}  index_1(\"{index}\");\n"
                f"{inner}  values(\"{row}\");\n"
                f"{inner}}}\n")

    text = VALUE.sub(table, base)

    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{index}\");\n"
                f"  }}\n")
    text, templates = re.subn(r'^(\s*cell \()', template + r"\n\1", text, count=1, flags=re.M)
    if templates != 1:
        refuse(f"{views[0][1]} has no cell group")

    # A max_transition on every input but the clock.
    clocks = set(re.findall(r'pin\("([^"]+)"\) \{\n\s*direction : input;\n\s*clock : true;', text))
    inputs = 0

    # The supply pins (no capacitance) keep none.
    def limit(match):
        nonlocal inputs
        if match.group(2) in clocks or float(match.group(5)) == 0.0:
            return match.group(0)
        inputs += 1
        return (f"{match.group(1)}pin(\"{match.group(2)}\") {{\n{match.group(3)}direction : input;\n"
                f"{match.group(3)}max_transition : {budget:.5f};\n{match.group(4)}")

    text = re.sub(r'^(\s*)pin\("([^"]+)"\) \{\n(\s*)direction : input;\n(\s*capacitance : ([-0-9.eE+]+);\n)',
                  limit, text, flags=re.M)
    if inputs == 0:
        refuse(f"{views[0][1]} has no data input")
    with open(output, "w") as handle:
        handle.write(text)
    print(f"liberty_slew: {output}: {len(values[0])} constraints as tables over {index} ps, "
          f"max_transition {budget:g} ps on {inputs} inputs")


if __name__ == "__main__":
    main(sys.argv)
