#!/usr/bin/env python3
# Select register names for the proof
#
# Usage: name_registers.py PATCH_TCL NETLIST COPY
#
# Writes a copy of the ECO netlist in which each spare flop that the patch
# makes a register carries that register's name.

import re
import sys

patch_path, netlist_path, copy_path = sys.argv[1:4]
pairs = re.findall(r"^  \{(spare_\S+) \{(\S+)\}", open(patch_path).read(), re.M)
if not pairs:
    sys.exit("name_registers: %s lists no registers" % patch_path)
text = open(netlist_path).read()
for spare, register in pairs:
    text, count = re.subn(r"^( *SDFH\w+ )" + re.escape(spare) + " ",
                          lambda match: match.group(1) + "\\" + register + "$_DFF_P_ ", text, flags=re.M)
    if count != 1:
        sys.exit("name_registers: %s stands %d times in %s" % (spare, count, netlist_path))
    print("name_registers: %s named %s" % (spare, register))
open(copy_path, "w").write(text)
