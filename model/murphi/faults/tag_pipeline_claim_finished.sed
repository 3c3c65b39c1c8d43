# expect: deadlock
s/ & !(finish & lane\.fetch_entry = 0) then/ then/
