# the func constraints without the egress output delays, so that every
# egress endpoint is unconstrained
set func [open constraints/terryn_spp_func.sdc]
eval [regsub -all -line {^set_output_delay .*out_\*.*$} [read $func] {}]
close $func
