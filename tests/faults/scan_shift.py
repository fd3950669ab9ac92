import sys

from edit_netlist import first_instance, reconnect

# One scan flop's enable tied low, so the chain through it loads functional data in shift.
source, damaged = sys.argv[1:]
text = open(source).read()
victim = first_instance(text, r"capture_q\[17\]", r"SDFH\w+")
open(damaged, "w").write(reconnect(text, victim, "SE", "1'b0"))
print(f"damaged: SE of {victim} tied low")
