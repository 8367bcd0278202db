# Scan shift mode
set sdc_mode shift
source constraints/dottyback.sdc
