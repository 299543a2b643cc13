#!/usr/bin/env python3
# Drop one net and one load of another from a SPEF
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
nets = re.split(r"(?m)^(?=\*D_NET )", text)
head, nets = nets[0], nets[1:]
dropped = trimmed = None
kept = []
for net in nets:
    conn = re.search(r"\*CONN\n(.*?)\n\*CAP", net, re.S).group(1).splitlines()
    loads = [line.split()[1] for line in conn if line.startswith("*I ") and line.split()[2] == "I"]
    top_only = all(not names.get(pin.split(":")[0], "").startswith("gen_tile") for pin in loads)
    if dropped is None and top_only and len(loads) >= 2:
        dropped = net.split()[1]
        continue
    if dropped is not None and trimmed is None and top_only and len(loads) >= 3:
        load = loads[-1]
        lines = [line for line in net.splitlines() if load not in line.split()]
        net = "\n".join(lines) + "\n"
        trimmed = (net.split()[1], load)
    kept.append(net)
open(target, "w").write(head + "".join(kept))
print(f"dropped net {dropped} ({names.get(dropped)}), load {trimmed[1]} of net {trimmed[0]} ({names.get(trimmed[0])})")
