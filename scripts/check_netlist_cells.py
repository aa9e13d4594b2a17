import re
import sys

# NETLIST AGAINST DEF
# Every instance that a DEF net connects must stand in the netlist, and the
# netlist may hold no other instance.
def_path, netlist_path = sys.argv[1], sys.argv[2]

def plain(name):
    return name.replace("\\", "")

connected = set()
in_nets = False
with open(def_path) as handle:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            # routing points are pairs of numbers or stars
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                if instance != "PIN" and not re.fullmatch(r"[-\d*]+", instance) and not re.fullmatch(r"[-\d*]+", pin):
                    connected.add(plain(instance))
if not connected:
    sys.exit(f"no connected instance in {def_path}")

keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
listed = set()
with open(netlist_path) as handle:
    for line in handle:
        match = re.match(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", line)
        if match and match.group(1) not in keywords:
            listed.add(plain(match.group(2)))

missing = sorted(connected - listed)
extra = sorted(listed - connected)
print(f"Instances: {len(connected)} connected in the DEF, {len(listed)} in the netlist, "
      f"{len(missing)} missing, {len(extra)} extra")
for name in missing[:20]:
    print(f"missing: {name}")
for name in extra[:20]:
    print(f"extra: {name}")
sys.exit(1 if missing or extra else 0)
