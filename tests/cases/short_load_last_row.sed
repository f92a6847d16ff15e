# the beat with qry_last is always written to row 3, so a short load puts its last beat in the wrong row
s/^  assign wr_addr = {beat_slot, beat\[1:0\]};$/  assign wr_addr = {beat_slot, hold_last ? 2'd3 : beat[1:0]};/
