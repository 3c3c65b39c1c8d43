# table of unit cells from the rows that scripts/units.mk collects
# row: level role name module instances cells registers cells_all srams_all boxes_all area_all

{
  key = $3
  level[key] = $1
  role[key] = $2
  module[key] = $4
  count[key] = $5
  cells[key] = $6
  registers[key] = $7
  cells_all[key] = $8 - $10
  srams[key] = $9
  boxes[key] = $10
  area[key] = $11
  order[++rows] = key
}

function line(name, module_name, instances, each, regs, total, sram, square) {
  printf "%-34s %-24s %9s %10s %10s %8s %6s %12s\n", name, module_name, instances, each, regs, total, sram, square
}

function rule() {
  printf "%s\n", "-----------------------------------------------------------------------------------------------------------------------"
}

END {
  holder_count = split(holders, pairs, " ")
  for (p = 1; p <= holder_count; p++) {
    split(pairs[p], sides, ":")
    holder[p] = sides[1]
    held[sides[1]] = sides[2]
  }

  print "Cells per unit, each unit synthesized alone (cells include SRAMs, area is standard cells in um2)"
  print ""
  levels[1] = "ornel_lane"
  levels[2] = "ornel_pf"
  for (l = 1; l <= 2; l++) {
    lv = levels[l]
    print lv
    rule()
    line("unit", "module", "instances", "cells each", "registers", "cells", "SRAMs", "area")
    rule()
    sum_cells = 0
    sum_regs = 0
    sum_srams = 0
    sum_area = 0
    for (r = 1; r <= rows; r++) {
      k = order[r]
      if (level[k] != lv || role[k] != "unit")
        continue
      line(k, module[k], count[k], cells[k], count[k] * registers[k], cells_all[k], srams[k], area[k])
      sum_cells += cells_all[k]
      sum_regs += count[k] * registers[k]
      sum_srams += srams[k]
      sum_area += area[k]
    }
    rule()
    line("sum of units", "", "", "", sum_regs, sum_cells, sum_srams, sum_area)
    for (r = 1; r <= rows; r++) {
      k = order[r]
      if (level[k] != lv || role[k] != "whole")
        continue
      whole_name = boxes[k] ? "whole less " boxes[k] " lane boxes" : "whole"
      line(whole_name, lv, 1, "", registers[k], cells_all[k], srams[k], area[k])
      line("whole less sum of units", "", "", "", registers[k] - sum_regs, cells_all[k] - sum_cells, \
           srams[k] - sum_srams, area[k] - sum_area)
    }
    rule()
    for (r = 1; r <= rows; r++) {
      k = order[r]
      if (level[k] != lv || role[k] != "part")
        continue
      line(k, module[k], count[k], cells[k], count[k] * registers[k], cells_all[k], srams[k], area[k])
    }
    for (p = 1; p <= holder_count; p++) {
      h = holder[p]
      if (level[h] != lv)
        continue
      n = split(held[h], inner, ",")
      own_cells = cells_all[h]
      own_regs = count[h] * registers[h]
      own_area = area[h]
      for (i = 1; i <= n; i++) {
        own_cells -= cells_all[inner[i]]
        own_regs -= count[inner[i]] * registers[inner[i]]
        own_area -= area[inner[i]]
      }
      line(h " less the units in it", "", "", "", own_regs, own_cells, "", own_area)
    }
    rule()
    print ""
  }
}
