import sys

from edit_netlist import first_instance, reconnect

# Bit 0 of the port 0 read counter is loaded with a one at every edge, reset or not, so the counter
# reads 1 after the reset where it must read 0.
source, damaged = sys.argv[1:]
text = open(source).read()
victim = first_instance(text, r"u_counters\.read_count0\[0\]", r"SDFH\w+")
open(damaged, "w").write(reconnect(text, victim, "D", "1'b1"))
print(f"damaged: D of {victim} tied high")
