# expect: fill beat with no request outstanding
s/  fill\.mask := order\[0\]\.mask;/  for m: lane_t do fill.mask[m] := m = next_lane; end;/
