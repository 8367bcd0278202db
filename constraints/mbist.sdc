# MBIST mode
set sdc_mode mbist
source constraints/dottyback.sdc
