import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"drop_port.py: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_port.py: {port} is not a port of {source}")
kept = ", ".join(name for name in names if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda m: m.group(1) + "wire" + m.group(2) + port + ";", text)
if count != 1:
    sys.exit(f"drop_port.py: {count} output declarations of {port} in {source}")
# a separate wire declaration of the same name would now clash
if len(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", text, re.M)) > 1:
    sys.exit(f"drop_port.py: {port} is declared twice in {source}")

open(target, "w").write(text)
