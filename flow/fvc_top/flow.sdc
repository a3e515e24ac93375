# The flow leaves scan_en free, so that placement and hold repair also see the shift paths.
set ::fvc_scan_en_free 1
source $::env(TOP_FUNC_SDC)
