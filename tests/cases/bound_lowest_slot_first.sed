# the broadcaster always sends the lowest pending slot instead of going round robin
s/^  assign pick = (request_upper != '0) ? .*;$/  assign pick = first_one(request);/
