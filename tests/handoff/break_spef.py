"""Writes a copy of a SPEF whose first net with a load is renamed to a net
that the netlist does not have, so that its driver loses its parasitics.
The read-back of the hand-off views must refuse the copy.

usage: break_spef.py IN.spef OUT.spef"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    for found in re.finditer(r"^\*D_NET (\S+) ", text, re.M):
        body = text[found.end():text.find("*END", found.end())]
        if re.search(r"^\*[IP] \S+ I ", body, re.M):
            break
    else:
        sys.exit(f"break_spef: no net with a load in {source}")
    name = found.group(1)
    broken = text[:found.start()] + "*D_NET no_such_net_in_the_netlist " + text[found.end():]
    open(target, "w").write(broken)
    print(f"break_spef: net {name} renamed in {target}")


if __name__ == "__main__":
    main()
