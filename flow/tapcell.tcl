# well taps and end caps

source flow/libraries.tcl
read_db $::env(RESULTS_DIR)/2_2_scan.odb

# same halo as the row cut in the floorplan
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 \
    -halo_width_y 2.16

write_db $::env(RESULTS_DIR)/2_3_tapcell.odb
