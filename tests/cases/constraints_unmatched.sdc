# Deliberately broken: names a port that does not exist.
source constraints/func.sdc
set_false_path -from [get_ports wr_vaild]
