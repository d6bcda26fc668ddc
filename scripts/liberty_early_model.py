"""Early (min) library of a model from write_timing_model: its clock-to-output at the earliest arrival.

write_timing_model gives each output one rising_edge arc, from the latest arrival, so a hold check at
the chip would read the output late. The early library is the same model with each of those arcs
shifted down by the gap between the earliest and latest arrival that the views session measured, for
rise and fall apart. Both rest on the same driver and load axis, so the shift holds at every load.
The two arcs cannot share one library: OpenSTA times parallel arcs between the same pins with the
first arc's tables, so the early figures go in a min library of the same cell, which a timer pairs
with the max library (read_liberty -min in OpenSTA).
"""

import re
import sys

FIELD = re.compile(r'(cell_(rise|fall)\(\w+\) \{\s*index_1\("([^"]*)"\);\s*)values\("([^"]*)"\)')


def fail(message):
    print(f"liberty_early_model: FAIL {message}")
    sys.exit(1)


def numbers(text):
    return [float(value) for value in text.split(',')]


def at_load(index, values, load):
    # linear through the first two points below the table, as the timer extrapolates
    points = list(zip(index, values))
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if load <= x1:
            break
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


model_in, arrivals_in, model_out = sys.argv[1:4]
text = open(model_in).read()
name = re.match(r'library \((\w+)\)', text)
if name is None:
    fail(f"no library name in {model_in}")
text = f'library ({name.group(1)}_early)' + text[name.end():]

# arrivals in ps: port clock rise|fall earliest latest
arrivals = {}
for number, line in enumerate(open(arrivals_in), 1):
    fields = line.split()
    if len(fields) != 5:
        fail(f"cannot parse line {number} of {arrivals_in}: {line.strip()}")
    port, clock, rf = fields[:3]
    early, late = float(fields[3]), float(fields[4])
    if early > late:
        fail(f"earliest arrival of {port} after its latest")
    arrivals[(port, clock, rf)] = (early, late)

used = set()
pieces = []
position = 0
for pin in re.finditer(r'    pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', text, re.S):
    port, body = pin.group(1), pin.group(2)
    if 'direction : output;' not in body:
        continue
    load = re.search(r'capacitance : ([-0-9.eE+]+);', body)
    arcs = list(re.finditer(r'      timing\(\) \{\n        related_pin : "(\w+)";\n'
                            r'        timing_type : rising_edge;\n.*?\n      \}', body, re.S))
    if not arcs:
        continue
    if load is None:
        fail(f"no capacitance on pin {port}")
    added = []
    for arc in arcs:
        clock = arc.group(1)

        def shifted(field):
            rf = field.group(2)
            key = (port, clock, rf)
            if key not in arrivals:
                fail(f"no measured arrival for the {rf} of {port} from {clock}")
            early, late = arrivals[key]
            index, values = numbers(field.group(3)), numbers(field.group(4))
            # The measured latest arrival must be the one the tool wrote, at the pin's own load.
            written = at_load(index, values, float(load.group(1)))
            if abs(written - late) > 1.0:
                fail(f"{rf} of {port}: the model reads {written:.2f} ps at its own load, the session {late:.2f} ps")
            used.add(key)
            early_values = ','.join(f'{value + early - late:.5f}' for value in values)
            return field.group(1) + f'values("{early_values}")'

        early_arc, count = FIELD.subn(shifted, arc.group(0))
        if count != 2:
            fail(f"{count} delay tables in the {clock} arc of {port}, not a rise and a fall")
        added.append((pin.start(2) + arc.start(), pin.start(2) + arc.end(), early_arc))
    for start, end, early_arc in added:
        pieces.append(text[position:start])
        pieces.append(early_arc)
        position = end
pieces.append(text[position:])

missing = sorted(set(arrivals) - used)
if missing:
    fail(f"{len(missing)} measured arrivals have no arc in {model_in}, first {' '.join(missing[0])}")
if not used:
    fail(f"no rising_edge arc in {model_in}")
open(model_out, 'w').write(''.join(pieces))
print(f"liberty_early_model: {len(used) // 2} arcs at the earliest arrival in {model_out}")
