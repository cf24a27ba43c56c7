# a skew bound that no built tree meets, so check_clock must report a miss
set skew_limit 5
