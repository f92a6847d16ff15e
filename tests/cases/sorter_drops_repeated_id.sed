# the sorter drops a score whose vector ID it already holds for the query
s/^  assign insert = accept && held_keep;$/  logic [BEST-1:0] repeated;\
\
  always_comb begin\
    for (int i = 0; i < BEST; i++) begin\
      repeated[i] = (5'(i) < fill_count) \&\& (held_vid == fill_vid[i]);\
    end\
  end\
\
  assign insert = accept \&\& held_keep \&\& (repeated == '0);/
