# Drop one reconnection of the cone search, so the stage's log removes cells that the changes keep
0,/^eco_connect /{/^eco_connect /d}
