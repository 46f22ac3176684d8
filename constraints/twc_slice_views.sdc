# ------------------------------------------------------------------------------
# twc_slice_views.sdc: functional mode for the slice's timing models
# ------------------------------------------------------------------------------

# The models leave the input driver out, because write_timing_model would add
# its delay (about 25 ps) to every input arc, where the top's own driver counts.
set undriven_inputs 1
source [file join [file dirname [info script]] twc_slice_func.sdc]
