# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the field, with M8 and M9 carrying the supply alone
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 5.4
# M8 and M9 straps are 2 um wide (the layers' widest) every 12.5 um, because 1.6 um every 25 um dropped
# 2.5% of VDD against the top's 2% (run 011). A 16 um bump pad still covers one strap of each net.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 6.0

# Vias
# pdngen's via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing at their
# default pitch, so both get a wider one.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles, joined on their M6 pins by the M7 straps
define_pdn_grid -macro -cells tvsr_tile -name tile -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register files, joined on their M4 straps by M5 straps of their own
define_pdn_grid -macro -cells fakeregfile_128x64 -name register_file -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}
