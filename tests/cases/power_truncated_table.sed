# keeps the first 400,000 lines of the instance table, as a copy cut short would
400000q
