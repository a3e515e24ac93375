# The flow times the functional mode with scan_en free, so that repair also
# covers the shift paths (hold from flop to flop along the chains).
set ::fvc_scan_en_free 1
source $::env(FVC_ROOT)/flow/constraints/fvc_slice_func.sdc
