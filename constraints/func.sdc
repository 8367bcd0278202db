# Functional mode
set sdc_mode func
source constraints/dottyback.sdc
