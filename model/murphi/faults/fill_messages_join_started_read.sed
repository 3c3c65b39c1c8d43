# expect: fill beat out of its place in the row pair
s/  if j >= order_count | order\[j\]\.started | /  if j >= order_count | /
