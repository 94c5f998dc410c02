# Maps the logic of a metal-only change onto the spare cells' kinds alone, for eco/spare_patch.py.
# SPARE_MAP_LIBS: the LVT Liberty files; SPARE_MAP_BARRED: every other master of them;
# SPARE_MAP_IN, SPARE_MAP_SDC and SPARE_MAP_OUT: the patch module, its delay bound and its mapped netlist.
set_thread_count 1
read_liberty {*}$::env(SPARE_MAP_LIBS)

set_dont_use $::env(SPARE_MAP_BARRED)

read_rtl -top eco_patch $::env(SPARE_MAP_IN)
set_design_rules -same_polarity
link_design eco_patch
read_sdc $::env(SPARE_MAP_SDC)
synthesize
report_cell_usage -flat
write_netlist $::env(SPARE_MAP_OUT)
