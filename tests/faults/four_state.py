import sys

from edit_netlist import connection, first_instance, reconnect

# The register behind axi_bvalid loses its reset and loads its own inverted output, so it stays unknown.
source, damaged = sys.argv[1:]
text = open(source).read()
victim = first_instance(text, r"bvalid", r"SDFH\w+")
output = connection(text, victim, "QN")
open(damaged, "w").write(reconnect(text, victim, "D", output))
print(f"damaged: D of {victim} driven from its own QN ({output})")
