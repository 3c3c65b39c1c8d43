# expect: quad read sees another tile
/next\.tags\[t\]\.valid\[q\] := false;/d
