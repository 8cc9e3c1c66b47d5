`verilator_config

// The lane resets guard no port, so their refuse outputs stay open.
lint_off -rule PINCONNECTEMPTY -file "*/kirkwall.v" -match "*'refuse'*"

// Scan inputs are connected when the chains are stitched in layout.
lint_off -rule UNUSEDSIGNAL -file "*/kirkwall.v" -match "*'scan_in'*"

// Address bits 47:37 alias and bits 5:0 fall inside the line.
lint_off -rule UNUSEDSIGNAL -file "*/ingress_mapper.v" -match "*'fab_req_addr'*"

// The top bit is implied when the lower seven are clear.
lint_off -rule UNUSEDSIGNAL -file "*/priority_encoder_8.v" -match "*'bits'*"
