# run: +load=cached +depth=8
# expect: the budget gives
/^      \/\/ the balance, lane and run count change only on a deal/i\      if (sized_valid && !taken) void'(clamp_grid(balance, request_nx[sized_pixel], request_ny[sized_pixel]));
