s/^\( *localparam int WRITE_DELAY = \)7;/\18;/
