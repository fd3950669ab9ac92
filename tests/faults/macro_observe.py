"""A buffer added between a macro's ce_in pin and the net that its observation tap hangs on."""
import sys

from edit_netlist import add_before_end, connection, first_instance, reconnect

source, damaged = sys.argv[1:]
text = open(source).read()
victim = first_instance(text, r"u_ram_lo\.u_macro", "fakeram_256x128")
tapped = connection(text, victim, "ce_in")
text = reconnect(text, victim, "ce_in", "fault_ce_buffered")
text = add_before_end(text, f" wire fault_ce_buffered;\n BUFx2_ASAP7_75t_R fault_ce_buffer (.A({tapped}),\n    .Y(fault_ce_buffered));\n")
open(damaged, "w").write(text)
print(f"damaged: fault_ce_buffer between {tapped} and {victim}/ce_in")
