// ============================================================================
// tb_top.vlt : signals the top-level bench reaches inside the design
// ============================================================================

`verilator_config

// ============================================================================
// register bus master port, watched to time and count the accesses
// ============================================================================

public_flat_rd -module "ctrl_regs" -var "cb_req"
public_flat_rd -module "ctrl_regs" -var "cb_we"
public_flat_rd -module "ctrl_regs" -var "cb_addr"
public_flat_rd -module "ctrl_regs" -var "cb_wdata"
public_flat_rd -module "ctrl_regs" -var "cb_ack"
public_flat_rd -module "ctrl_regs" -var "cb_err"
public_flat_rd -module "ctrl_regs" -var "cb_rdata"

// ============================================================================
// control domain reset, to time the request after a control reset
// ============================================================================

public_flat_rd -module "clock_reset" -var "control_rst"

// ============================================================================
// word clock and word phase, to follow the design's nominal frame start
// ============================================================================

public_flat_rd -module "clock_reset" -var "word_clk"
public_flat_rd -module "lane_rx" -var "phase"
public_flat_rd -module "lane_rx" -var "phase_valid"

// ============================================================================
// clock monitor and PLL lock, for the clock-loss scenarios
// ============================================================================

public_flat_rd -module "clock_reset" -var "lock"
public_flat_rd -module "clock_reset" -var "running"
public_flat_rd -module "clock_reset" -var "algo_clk"
public_flat_rd -module "clock_monitor" -var "machine_ok"

// ============================================================================
// marker toggle, one flip per event
// ============================================================================

public_flat_rd -module "clock_reset" -var "marker_toggle"
