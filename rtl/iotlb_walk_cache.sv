// Stage-1 and stage-2 walk caches

module iotlb_walk_cache
  import iotlb_pkg::*;
#(
  parameter int WALKS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             init_busy,
  input  logic [7:0]       init_set,

  // probes
  input  logic             probe_valid,
  input  logic             probe_stage2,
  input  logic [3:0]       probe_walk,
  input  logic [1:0]       probe_level,
  input  logic [35:0]      probe_va,
  input  logic [15:0]      probe_vmid,
  input  logic [15:0]      probe_asid,
  input  logic [35:0]      probe_ipa,
  output logic             probe_ready,
  output logic             probe_done,
  output logic [3:0]       probe_done_walk,
  output logic             probe_hit,
  output logic [35:0]      probe_table,
  output logic [15:0]      probe_signature,
  output logic [1:0]       probe_s2_size,
  output logic [35:0]      probe_pa,
  output logic [1:0]       probe_size,
  output logic [2:0]       probe_perm,

  // fills
  input  logic             s1_fill_valid,
  input  logic [WALKS-1:0] s1_fill_owner,
  // verilator lint_off UNUSEDSIGNAL
  input  s1wc_row_t        s1_fill_row,
  // verilator lint_on UNUSEDSIGNAL
  output logic             s1_fill_ready,
  input  logic             s2_fill_valid,
  input  logic [WALKS-1:0] s2_fill_owner,
  // verilator lint_off UNUSEDSIGNAL
  input  s2wc_row_t        s2_fill_row,
  // verilator lint_on UNUSEDSIGNAL
  output logic             s2_fill_ready,
  input  logic [WALKS-1:0] walk_blocked_next,
  output logic [WALKS-1:0] fill_holding,

  // stage-1 bitmap mark
  output logic             mark_valid,
  output logic [5:0]       mark_row,
  output logic [7:0]       mark_set,
  input  logic             mark_done,

  // pending fills
  output logic             s1_pending,
  output logic [7:0]       s1_pending_set,
  output logic             s1_marked,
  output logic             s2_pending,
  output logic [7:0]       s2_pending_set,
  output logic             s2_flagged,

  // sweep
  input  logic             sweep_read,
  input  logic             sweep_write,
  input  logic [7:0]       sweep_set,
  input  logic [1:0]       sweep_s1_ways,
  input  logic [1:0]       sweep_s2_ways,
  // verilator lint_off UNUSEDSIGNAL
  input  inv_t             inv,
  input  inv_hash_t        inv_hash,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]       sweep_bucket,
  output logic             visit_done,
  output logic [1:0]       visit_s1_valid,
  output logic [1:0]       visit_s1_match,
  output logic [1:0]       visit_s1_bucket,
  output logic [1:0]       visit_s2_valid,
  output logic [1:0]       visit_s2_match,
  output logic [1:0]       visit_s2_block
);

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_PROBE = 2'd1;
  localparam logic [1:0] OP_FILL = 2'd2;
  localparam logic [1:0] OP_VISIT = 2'd3;

  typedef enum logic [2:0] {
    FILL_IDLE,
    FILL_MARK,
    FILL_READ,
    FILL_WAIT,
    FILL_WRITE
  } fill_state_t;

  // stage-1 fill
  fill_state_t      s1_state_q;
  logic [115:0]     s1_fields_q;
  // verilator lint_off UNUSEDSIGNAL
  s1wc_row_t        s1_row;
  // verilator lint_on UNUSEDSIGNAL
  logic [WALKS-1:0] s1_owner_q;
  logic [WALKS-1:0] s1_owner_next;
  logic             s1_blocked_q;
  logic [7:0]       s1_set_q;
  logic             s1_drop_q;
  logic             s1_victim_q;
  logic             s1_accept;
  logic             s1_commit;
  logic [1:0]       s1_fill_way;
  logic [1:0]       s1_fill_way_q;

  // stage-2 fill
  fill_state_t      s2_state_q;
  logic [93:0]      s2_fields_q;
  // verilator lint_off UNUSEDSIGNAL
  s2wc_row_t        s2_row;
  // verilator lint_on UNUSEDSIGNAL
  logic [WALKS-1:0] s2_owner_q;
  logic [WALKS-1:0] s2_owner_next;
  logic             s2_blocked_q;
  logic             s2_drop_q;
  logic             s2_victim_q;
  logic             s2_accept;
  logic             s2_commit;
  logic [1:0]       s2_fill_way;
  logic [1:0]       s2_fill_way_q;

  // probe register
  logic        probe_valid_q;
  logic        probe_stage2_q;
  logic [3:0]  probe_walk_q;
  logic [1:0]  probe_level_q;
  logic [35:0] probe_va_q;
  logic [15:0] probe_vmid_q;
  logic [15:0] probe_asid_q;
  logic [35:0] probe_ipa_q;

  // stage-1 port
  logic [1:0]   s1_ce;
  logic         s1_we;
  logic [7:0]   s1_addr;
  logic [115:0] s1_wdata;
  logic [127:0] s1_rdata [2];
  logic [1:0]   s1_op;
  logic         s1_sweep;
  logic         s1_fill_read;
  logic         s1_fill_write;
  logic         s1_probe;

  // stage-2 port
  logic [1:0]   s2_ce;
  logic         s2_we;
  logic [7:0]   s2_addr;
  logic [93:0]  s2_wdata;
  logic [127:0] s2_rdata [2];
  logic [1:0]   s2_op;
  logic         s2_sweep;
  logic         s2_fill_read;
  logic         s2_fill_write;
  logic         s2_probe;

  // macro pin registers
  logic [1:0]   s1_ce_q;
  logic         s1_we_q;
  logic [7:0]   s1_addr_q;
  logic [115:0] s1_wdata_q;
  logic [1:0]   s2_ce_q;
  logic         s2_we_q;
  logic [7:0]   s2_addr_q;
  logic [93:0]  s2_wdata_q;

  // access in the pin registers, then in the macro
  logic [1:0]  s1_pin_op_q;
  logic [1:0]  s2_pin_op_q;
  logic [1:0]  s1_rd_op_q;
  logic [1:0]  s2_rd_op_q;

  // compare keys
  logic [1:0]  s1_key_level;
  logic [26:0] s1_key_va;
  logic [15:0] s1_key_vmid;
  logic [15:0] s1_key_asid;
  logic [35:0] s2_key_ipa;
  logic [15:0] s2_key_vmid;

  // compare stage
  s1wc_row_t   s1_way [2];
  s2wc_row_t   s2_way [2];
  logic [1:0]  s1_hit;
  logic [1:0]  s1_match;
  logic [1:0]  s1_bucket;
  logic [1:0]  s2_hit;
  logic [1:0]  s2_match;
  logic [1:0]  s2_block;
  // verilator lint_off UNUSEDSIGNAL
  s1wc_row_t   s1_hit_row;
  s2wc_row_t   s2_hit_row;
  // verilator lint_on UNUSEDSIGNAL

  logic [1:0]  s1_cmp_op_q;
  logic        s1_cmp_hit_q;
  logic [3:0]  s1_cmp_walk_q;
  logic [35:0] s1_cmp_table_q;
  logic [15:0] s1_cmp_signature_q;
  logic [1:0]  s1_cmp_s2_size_q;
  logic [1:0]  s1_cmp_valid_q;
  logic [1:0]  s1_cmp_match_q;
  logic [1:0]  s1_cmp_bucket_q;
  logic [1:0]  s2_cmp_op_q;
  logic        s2_cmp_hit_q;
  logic [3:0]  s2_cmp_walk_q;
  logic [35:0] s2_cmp_pa_q;
  logic [1:0]  s2_cmp_size_q;
  logic [2:0]  s2_cmp_perm_q;
  logic [1:0]  s2_cmp_valid_q;
  logic [1:0]  s2_cmp_match_q;
  logic [1:0]  s2_cmp_block_q;

  // Keep only the used fields of a fill row in flops. The spare bits are written as zero at the macro inputs, so
  // no flop is left holding a constant.
  assign s1_row = s1wc_row_t'({12'd0, s1_fields_q});
  assign s2_row = s2wc_row_t'({34'd0, s2_fields_q});

  // Copy the owning walks' match registers into flops here, one cycle ahead, so that a commit needs no walk select.
  // Each copy equals the walker's match register of its owner in every cycle.
  assign s1_accept = s1_fill_valid & s1_fill_ready;
  assign s2_accept = s2_fill_valid & s2_fill_ready;
  assign s1_owner_next = s1_accept ? s1_fill_owner : s1_owner_q;
  assign s2_owner_next = s2_accept ? s2_fill_owner : s2_owner_q;

  always_ff @(posedge clk) begin
    s1_owner_q <= s1_owner_next;
    s2_owner_q <= s2_owner_next;
    s1_blocked_q <= |(walk_blocked_next & s1_owner_next);
    s2_blocked_q <= |(walk_blocked_next & s2_owner_next);
  end

  assign fill_holding = ((s1_state_q != FILL_IDLE) ? s1_owner_q : '0) | ((s2_state_q != FILL_IDLE) ? s2_owner_q : '0);

  // Hold a probe until its compare, which reads the keys from this register. The walker sees only registers here.
  assign probe_ready = ~probe_valid_q & (s1_pin_op_q != OP_PROBE) & (s2_pin_op_q != OP_PROBE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid_q <= 1'b0;
    end else if (probe_ready) begin
      probe_valid_q <= probe_valid;
    end else if (s1_probe | s2_probe) begin
      probe_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_ready) begin
      probe_stage2_q <= probe_stage2;
      probe_walk_q <= probe_walk;
      probe_level_q <= probe_level;
      probe_va_q <= probe_va;
      probe_vmid_q <= probe_vmid;
      probe_asid_q <= probe_asid;
      probe_ipa_q <= probe_ipa;
    end
  end

  // stage-1 port owner: init, sweep, fill, probe
  assign s1_sweep = sweep_read | (sweep_write & (|sweep_s1_ways));
  assign s1_commit = ~s1_drop_q & ~s1_blocked_q;
  assign s1_fill_write = ~init_busy & ~s1_sweep & (s1_state_q == FILL_WRITE) & s1_commit;
  assign s1_fill_read = ~init_busy & ~s1_sweep & (s1_state_q == FILL_READ);
  assign s1_probe = ~init_busy & ~s1_sweep & ~s1_fill_write & ~s1_fill_read & probe_valid_q & ~probe_stage2_q;

  always_comb begin
    s1_ce = 2'b00;
    s1_we = 1'b0;
    s1_addr = s1wc_set(probe_va_q, probe_level_q);
    s1_wdata = '0;
    s1_op = OP_NONE;
    if (init_busy) begin
      s1_ce = 2'b11;
      s1_we = 1'b1;
      s1_addr = init_set;
    end else if (sweep_read) begin
      s1_ce = 2'b11;
      s1_addr = sweep_set;
      s1_op = OP_VISIT;
    end else if (sweep_write & (|sweep_s1_ways)) begin
      s1_ce = sweep_s1_ways;
      s1_we = 1'b1;
      s1_addr = sweep_set;
    end else if (s1_fill_write) begin
      s1_ce = s1_fill_way;
      s1_we = 1'b1;
      s1_addr = s1_set_q;
      s1_wdata = s1_fields_q;
    end else if (s1_fill_read) begin
      s1_ce = 2'b11;
      s1_addr = s1_set_q;
      s1_op = OP_FILL;
    end else if (s1_probe) begin
      s1_ce = 2'b11;
      s1_op = OP_PROBE;
    end
  end

  // stage-2 port owner: init, sweep, fill, probe
  assign s2_sweep = sweep_read | (sweep_write & (|sweep_s2_ways));
  assign s2_commit = ~s2_drop_q & ~s2_blocked_q;
  assign s2_fill_write = ~init_busy & ~s2_sweep & (s2_state_q == FILL_WRITE) & s2_commit;
  assign s2_fill_read = ~init_busy & ~s2_sweep & (s2_state_q == FILL_READ);
  assign s2_probe = ~init_busy & ~s2_sweep & ~s2_fill_write & ~s2_fill_read & probe_valid_q & probe_stage2_q;

  always_comb begin
    s2_ce = 2'b00;
    s2_we = 1'b0;
    s2_addr = probe_ipa_q[7:0];
    s2_wdata = '0;
    s2_op = OP_NONE;
    if (init_busy) begin
      s2_ce = 2'b11;
      s2_we = 1'b1;
      s2_addr = init_set;
    end else if (sweep_read) begin
      s2_ce = 2'b11;
      s2_addr = sweep_set;
      s2_op = OP_VISIT;
    end else if (sweep_write & (|sweep_s2_ways)) begin
      s2_ce = sweep_s2_ways;
      s2_we = 1'b1;
      s2_addr = sweep_set;
    end else if (s2_fill_write) begin
      s2_ce = s2_fill_way;
      s2_we = 1'b1;
      s2_addr = s2_row.ipa[7:0];
      s2_wdata = s2_fields_q;
    end else if (s2_fill_read) begin
      s2_ce = 2'b11;
      s2_addr = s2_row.ipa[7:0];
      s2_op = OP_FILL;
    end else if (s2_probe) begin
      s2_ce = 2'b11;
      s2_op = OP_PROBE;
    end
  end

  // Drive every macro pin from a register, since the macros sit far from this logic. Every access, the sweep's
  // included, passes these registers in order, so no read can overtake a write that is in flight.
  always_ff @(posedge clk) begin
    s1_ce_q <= s1_ce;
    s1_we_q <= s1_we;
    s1_addr_q <= s1_addr;
    s1_wdata_q <= s1_wdata;
    s2_ce_q <= s2_ce;
    s2_we_q <= s2_we;
    s2_addr_q <= s2_addr;
    s2_wdata_q <= s2_wdata;
  end

  // stage-1 walk cache ways
  sram_256x128 u_s1wc_way0 (
    .clk   (clk),
    .ce    (s1_ce_q[0]),
    .we    (s1_we_q),
    .addr  (s1_addr_q),
    .wdata ({12'd0, s1_wdata_q}),
    .rdata (s1_rdata[0])
  );

  sram_256x128 u_s1wc_way1 (
    .clk   (clk),
    .ce    (s1_ce_q[1]),
    .we    (s1_we_q),
    .addr  (s1_addr_q),
    .wdata ({12'd0, s1_wdata_q}),
    .rdata (s1_rdata[1])
  );

  // stage-2 walk cache ways
  sram_256x128 u_s2wc_way0 (
    .clk   (clk),
    .ce    (s2_ce_q[0]),
    .we    (s2_we_q),
    .addr  (s2_addr_q),
    .wdata ({34'd0, s2_wdata_q}),
    .rdata (s2_rdata[0])
  );

  sram_256x128 u_s2wc_way1 (
    .clk   (clk),
    .ce    (s2_ce_q[1]),
    .we    (s2_we_q),
    .addr  (s2_addr_q),
    .wdata ({34'd0, s2_wdata_q}),
    .rdata (s2_rdata[1])
  );

  // follow each access through the pin registers and the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_pin_op_q <= OP_NONE;
      s2_pin_op_q <= OP_NONE;
      s1_rd_op_q <= OP_NONE;
      s2_rd_op_q <= OP_NONE;
    end else begin
      s1_pin_op_q <= s1_op;
      s2_pin_op_q <= s2_op;
      s1_rd_op_q <= s1_pin_op_q;
      s2_rd_op_q <= s2_pin_op_q;
    end
  end

  // A fill read compares with the fill's row and a probe with the probe register, both held until the compare.
  assign s1_key_level = (s1_rd_op_q == OP_FILL) ? s1_row.level : probe_level_q;
  assign s1_key_va = (s1_rd_op_q == OP_FILL) ? s1_row.va : s1wc_prefix(probe_va_q, probe_level_q);
  assign s1_key_vmid = (s1_rd_op_q == OP_FILL) ? s1_row.vmid : probe_vmid_q;
  assign s1_key_asid = (s1_rd_op_q == OP_FILL) ? s1_row.asid : probe_asid_q;
  assign s2_key_ipa = (s2_rd_op_q == OP_FILL) ? s2_row.ipa : probe_ipa_q;
  assign s2_key_vmid = (s2_rd_op_q == OP_FILL) ? s2_row.vmid : probe_vmid_q;

  // compare the stage-1 ways
  always_comb begin
    logic        vmid_equal;
    logic        asid_hit;
    logic        va_hit;
    logic [15:0] signature;
    for (int way = 0; way < 2; way++) begin
      s1_way[way] = s1_rdata[way];
      s1_hit[way] = s1_way[way].valid
                  & (s1_way[way].level == s1_key_level)
                  & (s1_way[way].vmid == s1_key_vmid)
                  & (s1_way[way].asid == s1_key_asid)
                  & (s1_way[way].va == s1_key_va);
      vmid_equal = s1_way[way].vmid == inv.vmid;
      asid_hit = inv.all_asid | (s1_way[way].asid == inv.asid);
      va_hit = inv.all_va | (s1_way[way].va == s1wc_prefix(inv.page, s1_way[way].level));
      case (s1_way[way].s2_size)
        SIZE_1G: signature = inv_hash.sig_1g;
        SIZE_2M: signature = inv_hash.sig_2m;
        default: signature = inv_hash.sig_4k;
      endcase
      case (inv.kind)
        INV_KIND_S1: s1_match[way] = vmid_equal & asid_hit & va_hit;
        INV_KIND_S2: s1_match[way] = vmid_equal & (s1_way[way].signature == signature);
        default: s1_match[way] = vmid_equal;
      endcase
      s1_match[way] = s1_match[way] & s1_way[way].valid;
      s1_bucket[way] = s1_way[way].signature[5:0] == sweep_bucket;
    end
    s1_hit_row = s1_hit[0] ? s1_way[0] : s1_way[1];
  end

  // compare the stage-2 ways
  always_comb begin
    for (int way = 0; way < 2; way++) begin
      s2_way[way] = s2_rdata[way];
      s2_hit[way] = s2_way[way].valid
                  & (s2_way[way].vmid == s2_key_vmid)
                  & (align_page(s2_way[way].ipa, s2_way[way].size) == align_page(s2_key_ipa, s2_way[way].size));
      case (inv.kind)
        INV_KIND_S2: s2_match[way] = (s2_way[way].vmid == inv.vmid)
                                   & (align_page(s2_way[way].ipa, s2_way[way].size)
                                      == align_page(inv.page, s2_way[way].size));
        INV_KIND_S2_VM: s2_match[way] = s2_way[way].vmid == inv.vmid;
        default: s2_match[way] = 1'b0;
      endcase
      s2_match[way] = s2_match[way] & s2_way[way].valid;
      s2_block[way] = s2_way[way].size != SIZE_4K;
    end
    s2_hit_row = s2_hit[0] ? s2_way[0] : s2_way[1];
  end

  // register the compares
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_cmp_op_q <= OP_NONE;
      s2_cmp_op_q <= OP_NONE;
    end else begin
      s1_cmp_op_q <= s1_rd_op_q;
      s2_cmp_op_q <= s2_rd_op_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_cmp_hit_q <= |s1_hit;
    s1_cmp_walk_q <= probe_walk_q;
    s1_cmp_table_q <= s1_hit_row.next_table;
    s1_cmp_signature_q <= s1_hit_row.signature;
    s1_cmp_s2_size_q <= s1_hit_row.s2_size;
    s1_cmp_valid_q <= {s1_way[1].valid, s1_way[0].valid};
    s1_cmp_match_q <= s1_match;
    s1_cmp_bucket_q <= s1_bucket;
    s2_cmp_hit_q <= |s2_hit;
    s2_cmp_walk_q <= probe_walk_q;
    s2_cmp_pa_q <= s2_hit_row.pa;
    s2_cmp_size_q <= s2_hit_row.size;
    s2_cmp_perm_q <= s2_hit_row.perm;
    s2_cmp_valid_q <= {s2_way[1].valid, s2_way[0].valid};
    s2_cmp_match_q <= s2_match;
    s2_cmp_block_q <= s2_block;
  end

  // probe results
  assign probe_done = (s1_cmp_op_q == OP_PROBE) | (s2_cmp_op_q == OP_PROBE);
  assign probe_done_walk = (s2_cmp_op_q == OP_PROBE) ? s2_cmp_walk_q : s1_cmp_walk_q;
  assign probe_hit = (s2_cmp_op_q == OP_PROBE) ? s2_cmp_hit_q : s1_cmp_hit_q;
  assign probe_table = s1_cmp_table_q;
  assign probe_signature = s1_cmp_signature_q;
  assign probe_s2_size = s1_cmp_s2_size_q;
  assign probe_pa = s2_cmp_pa_q;
  assign probe_size = s2_cmp_size_q;
  assign probe_perm = s2_cmp_perm_q;

  // sweep results
  assign visit_done = s1_cmp_op_q == OP_VISIT;
  assign visit_s1_valid = s1_cmp_valid_q;
  assign visit_s1_match = s1_cmp_match_q;
  assign visit_s1_bucket = s1_cmp_bucket_q;
  assign visit_s2_valid = s2_cmp_valid_q;
  assign visit_s2_match = s2_cmp_match_q;
  assign visit_s2_block = s2_cmp_block_q;

  // Pick the way to fill from the valid bits of the fill's own compare, and keep it until the write: the compare
  // registers reload on every clock, and the write comes one or more cycles after the compare.
  always_ff @(posedge clk) begin
    if ((s1_state_q == FILL_WAIT) && (s1_cmp_op_q == OP_FILL)) begin
      s1_fill_way_q <= ~s1_cmp_valid_q[0] ? 2'b01 : (~s1_cmp_valid_q[1] ? 2'b10 : {s1_victim_q, ~s1_victim_q});
    end
    if ((s2_state_q == FILL_WAIT) && (s2_cmp_op_q == OP_FILL)) begin
      s2_fill_way_q <= ~s2_cmp_valid_q[0] ? 2'b01 : (~s2_cmp_valid_q[1] ? 2'b10 : {s2_victim_q, ~s2_victim_q});
    end
  end

  assign s1_fill_way = s1_fill_way_q;
  assign s2_fill_way = s2_fill_way_q;

  // stage-1 fill: mark the bitmap, read the set, write if absent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_state_q <= FILL_IDLE;
      s1_victim_q <= 1'b0;
    end else begin
      case (s1_state_q)
        FILL_IDLE: begin
          if (s1_fill_valid) begin
            s1_state_q <= FILL_MARK;
          end
        end
        FILL_MARK: begin
          if (mark_done) begin
            s1_state_q <= FILL_READ;
          end
        end
        FILL_READ: begin
          if (s1_fill_read) begin
            s1_state_q <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (s1_cmp_op_q == OP_FILL) begin
            s1_state_q <= s1_cmp_hit_q ? FILL_IDLE : FILL_WRITE;
          end
        end
        default: begin
          if (!s1_commit) begin
            s1_state_q <= FILL_IDLE;
          end else if (s1_fill_write) begin
            s1_state_q <= FILL_IDLE;
            s1_victim_q <= ~s1_victim_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (s1_accept) begin
      s1_fields_q <= s1_fill_row[115:0];
      s1_set_q <= s1wc_set({s1_fill_row.va, 9'd0}, s1_fill_row.level);
      s1_drop_q <= 1'b0;
    end else if (s1_blocked_q) begin
      s1_drop_q <= 1'b1;
    end
  end

  assign s1_fill_ready = s1_state_q == FILL_IDLE;
  assign mark_valid = s1_state_q == FILL_MARK;
  assign mark_row = s1_row.signature[5:0];
  assign mark_set = s1_set_q;
  assign s1_marked = (s1_state_q == FILL_MARK) & mark_done;
  assign s1_pending = (s1_state_q == FILL_READ) | (s1_state_q == FILL_WAIT) | (s1_state_q == FILL_WRITE);
  assign s1_pending_set = s1_set_q;

  // stage-2 fill: flag a block set, read the set, write if absent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_state_q <= FILL_IDLE;
      s2_victim_q <= 1'b0;
    end else begin
      case (s2_state_q)
        FILL_IDLE: begin
          if (s2_fill_valid) begin
            s2_state_q <= FILL_MARK;
          end
        end
        FILL_MARK: begin
          s2_state_q <= FILL_READ;
        end
        FILL_READ: begin
          if (s2_fill_read) begin
            s2_state_q <= FILL_WAIT;
          end
        end
        FILL_WAIT: begin
          if (s2_cmp_op_q == OP_FILL) begin
            s2_state_q <= s2_cmp_hit_q ? FILL_IDLE : FILL_WRITE;
          end
        end
        default: begin
          if (!s2_commit) begin
            s2_state_q <= FILL_IDLE;
          end else if (s2_fill_write) begin
            s2_state_q <= FILL_IDLE;
            s2_victim_q <= ~s2_victim_q;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (s2_accept) begin
      s2_fields_q <= s2_fill_row[93:0];
      s2_drop_q <= 1'b0;
    end else if (s2_blocked_q) begin
      s2_drop_q <= 1'b1;
    end
  end

  assign s2_fill_ready = s2_state_q == FILL_IDLE;
  assign s2_flagged = (s2_state_q == FILL_MARK) & (s2_row.size != SIZE_4K);
  assign s2_pending = (s2_state_q != FILL_IDLE);
  assign s2_pending_set = s2_row.ipa[7:0];

endmodule
