# the query-vector store refuses a waiting load write for one more cycle before it holds the lane reads, so a last beat can stay in the holding register past the slot-start bound
s/(wait_count == 4'd7)/(wait_count == 4'd8)/
