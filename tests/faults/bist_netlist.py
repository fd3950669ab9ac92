import sys

from edit_netlist import first_instance, reconnect

# The fail flag of bank 3's high macro can no longer be set, so a fault there goes unreported.
source, damaged = sys.argv[1:]
text = open(source).read()
victim = first_instance(text, r"gen_bank\[3\]\.u_bank\.bist_fail\[1\]", r"SDFH\w+")
open(damaged, "w").write(reconnect(text, victim, "D", "1'b0"))
print(f"damaged: D of {victim} tied low")
