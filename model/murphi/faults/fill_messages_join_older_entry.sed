# expect: fill data of another row pair
s/    if i >= j \& i < order_count \& order\[i\]\.mask\[l\] then/    if i = j \& order[i].mask[l] then/
