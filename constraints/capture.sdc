# Scan capture mode
set sdc_mode capture
source constraints/dottyback.sdc
