# the insertion engine starts an operation in every cycle, so a held row is overwritten before cycle 3 uses it
s/ && !stage1_valid && !stage3_valid;$/ \&\& !stage3_valid;/
