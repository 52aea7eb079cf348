import re
import sys

names = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"module\s+\w+\s*\(([^)]*)\);", text)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port not in names)
text = text[: header.start(1)] + kept + text[header.end(1) :]

for name in names:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.MULTILINE)
    text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output port {name}")

sys.stdout.write(text)
