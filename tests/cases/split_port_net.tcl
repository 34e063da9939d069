# ============================================================================
# split_port_net.tcl
# Split request for a net that a port drives
# ============================================================================

# The slice's input req_op[0] drives its hold buffer straight from the pin,
# so the split stage must stop on this request.
set requested {req_op[0]}
