// ============================================================================
// lane_map.vh : word domain of every lane, bank of every domain
// ============================================================================

// Two bits per lane with lane 0 in bits 1:0, and four bits per word domain
// with domain 0 in bits 3:0. The pin plan, its check and the top-level bench
// read these three values from this file as well.
`define PF_RX_DOMAINS   48'hF5F5F5_AAA000
`define PF_TX_DOMAINS   16'hFA50
`define PF_DOMAIN_BANKS 16'h3267
