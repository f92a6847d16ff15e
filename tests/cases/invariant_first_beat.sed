# the re-rank marks the second beat of a vector read as its first, so a survivor's score sums three beats
s/dot_first <= move_token || (beat == 2'd0);/dot_first <= move_token || (beat == 2'd1);/
