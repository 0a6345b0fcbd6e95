#!/usr/bin/env python3
"""Write two broken copies of a scan netlist: one chain link cut, and two links swapped between chains."""
import pathlib
import re
import sys


def chains_of(order_path):
    chains = {}
    current = None
    for line in open(order_path):
        match = re.match(r"chain\s+(\d+)\s", line)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif line.startswith(" ") and current is not None:
            chains[current].append(line.strip().replace("\\", ""))
    return chains


def statement(text, name):
    """Start and end of the instance statement of a flop, however its name is escaped."""
    escaped = re.escape(name)
    match = re.search(r"\n\s*SDFH\w+\s+(\\" + escaped + r"\s|" + escaped + r"\s)[^;]*;", text)
    if not match:
        sys.exit(f"break_chain: {name} is not in the netlist")
    return match.start(), match.end()


def scan_input(text, name):
    start, end = statement(text, name)
    match = re.search(r"\.SI\(([^)]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1), match.group(1)


netlist_path, order_path, out = sys.argv[1:4]
text = open(netlist_path).read()
chains = chains_of(order_path)
out = pathlib.Path(out)
out.mkdir(parents=True, exist_ok=True)

# cut: the middle flop of chain 5 loses its scan input
victim = chains[5][len(chains[5]) // 2]
start, end, _ = scan_input(text, victim)
(out / "chain_cut.v").write_text(text[:start] + "1'b0" + text[end:])
print(f"break_chain: chain_cut.v ties the SI of {victim} (chain 5) low")

# swap: a flop of chain 3 and one of chain 4 exchange their scan inputs
first = chains[3][60]
second = chains[4][140]
first_start, first_end, first_net = scan_input(text, first)
second_start, second_end, second_net = scan_input(text, second)
pieces = sorted([(first_start, first_end, second_net), (second_start, second_end, first_net)])
swapped = text[:pieces[0][0]] + pieces[0][2] + text[pieces[0][1]:pieces[1][0]] + pieces[1][2] + text[pieces[1][1]:]
(out / "chain_swap.v").write_text(swapped)
print(f"break_chain: chain_swap.v swaps the SI nets of {first} (chain 3) and {second} (chain 4)")
