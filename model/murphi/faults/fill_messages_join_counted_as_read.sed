# expect: deadlock
# joins raise the count past its limit, so its range is widened to hold them
s/^  outstanding: 0\.\.ORDER;/  outstanding: 0..2 * ORDER;/
/^  order\[j\]\.mask\[l\] := true;/a\  outstanding := outstanding + 1;
