# Budget: 70 mW at 1.2 V is 58 mA a rail, 19.2 mV of static drop (1.6%).
# Sheet resistance (tech LEF): Metal1 0.135, Metal2 to Metal5 0.103, TopMetal1
# 0.021 ohm.
#
# TopMetal1 stripes 3 um wide, one a rail every 50 um, about 48 a rail on a
# 2,400 um core: 1.2 mA each over 1,650 um (11.5 ohm), fed at both ends, drop
# I*R/8 = 1.7 mV. East of the keep-out they are fed from the south only and
# carry two thirds of that over 1,100 um, I*R/2 = 3.1 mV.
# Metal1 rails (0.44 um, 0.31 ohm/um) reach a stripe of their net every 50 um,
# under 0.1 mV. Stacks to the rails carry about 10 uA, so two cuts wide will do.
# Metal5 stripes 1 um wide tie the TopMetal1 stripes every 113.4 um, and over
# each sram 2 um stripes every 20 um cross its Metal4 supply pins.
# Taps, buses and bridges (pdn_taps.tcl) add about 3 mV, so about 7 mV in all.

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Metal5 runs along the rails, so its stripes lie midway between two rails: a
# rail beneath one would lose every via stack up to TopMetal1.
add_pdn_stripe -grid core -layer Metal5 -width 1.0 -pitch 113.4 -offset 31.63 -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch 50.0 -offset 10.0 -starts_with POWER

# narrow stacks down to the rails, to keep Metal2 and Metal4 open for signals
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grids
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -grid_over_boundary -halo {4 4 4 4}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
