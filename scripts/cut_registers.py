"""Give the data pins of listed registers new input ports of their own (netlist to stdout)."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("registers", help="instance names, one a line, as sorted by the caller")
parser.add_argument("--pin", default="D")
args = parser.parse_args()

text = open(args.netlist).read()
names = [line.strip() for line in open(args.registers) if line.strip()]
if not names:
    sys.exit("no registers to cut")

# Port k feeds register k in both netlists, so the cut registers compare equal by construction
ports = []
for index, name in enumerate(names):
    port = f"eco_cut_{index}"
    instance = re.compile(r"(\s)" + re.escape("\\" + name) + r"\s*\((.*?)\);", re.S)
    found = instance.findall(text)
    if len(found) != 1:
        sys.exit(f"register {name}: {len(found)} instances in {args.netlist}")
    match = instance.search(text)
    body, count = re.subn(r"\." + args.pin + r"\s*\([^()]*\)", f".{args.pin}({port})", match.group(2))
    if count != 1:
        sys.exit(f"register {name}: {count} {args.pin} pins")
    text = text[:match.start(2)] + body + text[match.end(2):]
    ports.append(port)

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
text = (text[:header.end(1)] + ",\n    " + ",\n    ".join(ports) + text[header.end(1):header.end()]
        + "\n" + "".join(f" input {port};\n" for port in ports) + text[header.end():])
sys.stdout.write(text)
