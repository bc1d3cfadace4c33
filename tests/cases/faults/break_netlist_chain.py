#!/usr/bin/env python3
# Break one scan chain link in a netlist

import re
import sys

netlist_path, chains_path, chain, position = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# Read the chain's flip-flops
with open(chains_path) as file:
    names = [line.split("\t")[1].strip() for line in file if line.split("\t")[0] == chain]
if len(names) <= position + 1:
    sys.exit(f"plant: chain {chain} has {len(names)} flip-flops")
skipped, following = names[position], names[position + 1]

with open(netlist_path) as file:
    text = file.read()


def instance(name):
    pattern = re.compile(r"^ \S+ \\?%s\s+\((.*?)\);$" % re.escape(name), re.S | re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"plant: no instance {name} in {netlist_path}")
    return match


def scan_input(match):
    connection = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", match.group(1))
    if not connection:
        sys.exit(f"plant: no SI connection in {match.group(0).split()[1]}")
    return connection


# Feed the next flip-flop from the scan input of this one, so the chain skips it
net = scan_input(instance(skipped)).group(1)
match = instance(following)
connection = scan_input(match)
start = match.start(1) + connection.start(1)
end = match.start(1) + connection.end(1)
text = text[:start] + net + text[end:]
with open(netlist_path, "w") as file:
    file.write(text)
print(f"fault: SI of {following} now on net {net.strip()}, so chain {chain} skips {skipped}")
