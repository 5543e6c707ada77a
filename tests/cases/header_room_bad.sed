s/^\(  localparam int SPILL_DEPTH *= \)10;/\19;/
