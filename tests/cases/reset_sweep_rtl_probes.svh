// probes of the reset sweeps in the RTL, for the runs without delays
`define SWEEP_FREE_PTR dut.u_egress.free_ptr
`define SWEEP_FREE_PTR_NEXT (dut.u_egress.free_ptr + 10'(dut.u_egress.pop))
`define SWEEP_FREE_PTR_CLOCK dut.u_egress.clk_vid
`define SWEEP_REGISTER_CLOCK dut.u_registers.clk
`define SWEEP_REGISTER_NEXT dut.u_registers.rst_n
`define SWEEP_CORE_CLOCK dut.u_scheduler.u_budget.clk
`define SWEEP_BUDGET dut.u_registers.budget_q
`define SWEEP_RUN dut.u_registers.run_q
`define SWEEP_FRAME_BASE dut.u_registers.frame_base_q
`define SWEEP_WIDTH_TILES dut.u_registers.width_tiles_q
`define SWEEP_HEIGHT_TILES dut.u_registers.height_tiles_q
