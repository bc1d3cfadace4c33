#!/usr/bin/env python3
# Drop one port from a hand-off view

import re
import sys


def drop_lef_pin(text, port):
    pattern = re.compile(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(port), re.escape(port)), re.S | re.M)
    return pattern.subn("", text, count=1)


def drop_liberty_pin(text, port):
    match = re.search(r'^\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text, re.M)
    if not match:
        return text, 0

    # Find the group's closing brace
    depth = 0
    for index in range(match.end() - 1, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = text.find("\n", index) + 1
                return text[:match.start()] + text[end:], 1
    return text, 0


path, port = sys.argv[1], sys.argv[2]
with open(path) as file:
    text = file.read()
drop = drop_lef_pin if path.endswith(".lef") else drop_liberty_pin
text, count = drop(text, port)
if count != 1:
    sys.exit(f"plant: no port {port} in {path}")
with open(path, "w") as file:
    file.write(text)
print(f"fault: port {port} taken out of {path}, {len(text.splitlines())} lines left")
