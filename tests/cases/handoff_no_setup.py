"""Drop the setup arc of in_valid from a Liberty view: handoff_no_setup.py IN.lib OUT.lib"""

import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("in_valid") {')
setup = text.index("timing_type : setup_rising;", pin)
start = text.rindex("timing() {", pin, setup)
start = text.rindex("\n", 0, start) + 1

# The group ends at the brace that closes its own
depth, position = 0, text.index("{", start)
while True:
    if text[position] == "{":
        depth += 1
    elif text[position] == "}":
        depth -= 1
        if depth == 0:
            break
    position += 1
end = text.index("\n", position) + 1
if re.search(r'pin\("', text[start:end]):
    sys.exit("handoff_no_setup: the setup group of in_valid runs into another pin")
open(sys.argv[2], "w").write(text[:start] + text[end:])
