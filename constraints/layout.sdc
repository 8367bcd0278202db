# Layout mode
# Placement, clock tree and repair use the functional clocks with scan_en and the MBIST mode free, so that the shift
# and MBIST paths get hold repair too. Sign-off does not read this file.
set sdc_mode layout
source constraints/dottyback.sdc
