set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

# ROWS AND TAPS
# Rows are cut 1.08 um clear of every macro, which leaves the 2 um gap between banks without rows.
cut_rows -halo_width_x 1.08 -halo_width_y 1.08
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

write_db $::env(STAGE_OUTPUT)
