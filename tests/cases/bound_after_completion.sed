# the bound broadcaster no longer passes over a slot that completes in the cycle, so it can load one more message for it
s/^  assign request = pending & .*;$/  assign request = pending;/
