# ------------------------------------------------------------------
# settings_1200.tcl
# Layout settings of the 1.2 GHz grade
# ------------------------------------------------------------------
# Sourced at the end of settings.tcl; every value not set here is that
# of the 1.125 GHz grade.

set func_sdc         constraints/func_1200.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# The grade takes the slot of layout E1, so its pins are E1's.
set pin_table        flow/pins_e1.tsv

# ------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------
# With LVT logic the short paths lost 7.9 ps of hold slack at FF from
# global to detailed routing (run G4), where 5 ps of margin left the
# scan ports 2.6 ps short. The margin covers that loss and leaves about
# 4 ps after routing.
set hold_margin      12

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------
# The routed layout goes through the ECO stage on the sign-off's
# parasitics before it is final.
set finish_name      routed
