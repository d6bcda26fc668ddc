"""Early library of a koel_dbf model that holds the late clock-to-output, as release 1.0's single model did."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
name = re.match(r'library \((\w+)\)', text)
if name is None or name.group(1).endswith('_early'):
    sys.exit(f"{source} is not a late (max) library")
if 'timing_type : rising_edge;' not in text:
    sys.exit(f"no clock-to-output arc in {source}")
open(target, 'w').write(f'library ({name.group(1)}_early)' + text[name.end():])
print(f"bad_handoff_early: the late library {name.group(1)} written as the early one in {target}")
