s/^\( *localparam int JOIN_DELAY = \)9;/\18;/
