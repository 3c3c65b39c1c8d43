# expect: invariant "credit count" failed
/^procedure take(/,/^end;/{/credit_return\[l\] := credit_return\[l\] + 1;/d}
/^  buffer_count\[l\] := buffer_count\[l\] + 1;/a\  credit_return[l] := credit_return[l] + 1;
