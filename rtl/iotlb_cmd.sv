// Command unit

module iotlb_cmd
  import iotlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        init_busy,

  // command packets and completions
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        cmd_last,
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_data,

  // configuration lookup
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_walk,
  input  logic [15:0] cfg_vmid,
  input  logic [15:0] cfg_asid,
  output logic        cfg_done,
  output logic [3:0]  cfg_done_walk,
  output logic        cfg_vm_hit,
  output logic [35:0] cfg_s2_root,
  output logic        cfg_ctx_hit,
  output logic [35:0] cfg_s1_root,

  // broadcast register
  output inv_t        inv,
  output inv_hash_t   inv_hash,
  output logic        inv_active,
  input  logic        sweep_done,

  // sync
  input  logic        any_aborting,
  input  logic [3:0]  rsp_count,
  input  logic        rsp_dequeue
);

  typedef enum logic [2:0] {
    CMD_FIRST,
    CMD_SECOND,
    CMD_DISCARD,
    CMD_EXEC,
    CMD_SYNC,
    CMD_CPL
  } cmd_state_t;

  typedef enum logic [1:0] {
    SYNC_SWEEP,
    SYNC_SETTLE,
    SYNC_WALKS,
    SYNC_DRAIN
  } sync_state_t;

  // packet decode
  cmd_state_t  state_q;
  sync_state_t sync_q;
  logic        ready_q;
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] first_q;
  // verilator lint_on UNUSEDSIGNAL
  logic [35:0] second_q;
  logic [1:0]  settle_q;
  logic [3:0]  drain_q;
  logic        cpl_valid_q;
  logic [31:0] cpl_data_q;
  logic        accept;
  logic [7:0]  opcode;
  logic [7:0]  first_opcode;
  logic        two_beats;
  logic        one_beat;

  // tables
  logic [15:0]       vm_valid_q;
  logic [15:0][15:0] vm_vmid_q;
  logic [15:0][35:0] vm_root_q;
  logic [31:0]       ctx_valid_q;
  logic [31:0][15:0] ctx_vmid_q;
  logic [31:0][15:0] ctx_asid_q;
  logic [31:0][35:0] ctx_root_q;

  // table lookup pipeline
  logic        lookup_valid_q;
  logic [3:0]  lookup_walk_q;
  logic [15:0] lookup_vmid_q;
  logic [15:0] lookup_asid_q;
  logic        match_valid_q;
  logic [3:0]  match_walk_q;
  logic [15:0] vm_match_q;
  logic [31:0] ctx_match_q;
  logic        result_valid_q;
  logic [3:0]  result_walk_q;
  logic        result_vm_hit_q;
  logic [35:0] result_s2_root_q;
  logic        result_ctx_hit_q;
  logic [35:0] result_s1_root_q;
  logic        table_write;
  logic        vm_hit;
  logic [35:0] vm_root;
  logic        ctx_hit;
  logic [35:0] ctx_root;

  // broadcast register
  inv_t        inv_q;
  inv_hash_t   hash_q;
  logic        hash_ready_q;

  assign accept = cmd_valid & ready_q;
  assign opcode = cmd_data[63:56];
  assign first_opcode = first_q[63:56];
  assign two_beats = (opcode == OP_VM_SET) | (opcode == OP_CTX_SET) | (opcode == OP_INV_S1) | (opcode == OP_INV_S2);
  assign one_beat = (opcode == OP_INV_S2_VM) | (opcode == OP_SYNC);

  // decode and execute packets in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CMD_FIRST;
      sync_q <= SYNC_SWEEP;
      inv_q.valid <= 1'b0;
      cpl_data_q <= 32'd0;
    end else begin
      if (sweep_done) begin
        inv_q.valid <= 1'b0;
      end
      case (state_q)
        CMD_FIRST: begin
          if (accept) begin
            if (two_beats) begin
              state_q <= cmd_last ? CMD_CPL : CMD_SECOND;
              cpl_data_q <= {4'hE, 4'd2, 16'd0, opcode};
            end else if (one_beat) begin
              state_q <= cmd_last ? CMD_EXEC : CMD_DISCARD;
              cpl_data_q <= {4'hE, 4'd2, 16'd0, opcode};
            end else begin
              state_q <= cmd_last ? CMD_CPL : CMD_DISCARD;
              cpl_data_q <= {4'hE, 4'd1, 16'd0, opcode};
            end
          end
        end

        CMD_SECOND: begin
          if (accept) begin
            state_q <= cmd_last ? CMD_EXEC : CMD_DISCARD;
          end
        end

        CMD_DISCARD: begin
          if (accept & cmd_last) begin
            state_q <= CMD_CPL;
          end
        end

        CMD_EXEC: begin
          if (first_opcode == OP_SYNC) begin
            sync_q <= SYNC_SWEEP;
            state_q <= CMD_SYNC;
          end else if ((first_opcode == OP_VM_SET) || (first_opcode == OP_CTX_SET)) begin
            if (table_write) begin
              state_q <= CMD_FIRST;
            end
          end else if (!inv_q.valid) begin
            inv_q.valid <= 1'b1;
            inv_q.kind <= (first_opcode == OP_INV_S1) ? INV_KIND_S1
                        : ((first_opcode == OP_INV_S2) ? INV_KIND_S2 : INV_KIND_S2_VM);
            inv_q.all_asid <= (first_opcode == OP_INV_S1) & first_q[33];
            inv_q.all_va <= (first_opcode == OP_INV_S1) & first_q[34];
            inv_q.vmid <= first_q[15:0];
            inv_q.asid <= first_q[31:16];
            inv_q.page <= second_q;
            state_q <= CMD_FIRST;
          end
        end

        CMD_SYNC: begin
          case (sync_q)
            SYNC_SWEEP: begin
              if (!inv_q.valid) begin
                sync_q <= SYNC_SETTLE;
              end
            end
            SYNC_SETTLE: begin
              if (settle_q == 2'd3) begin
                sync_q <= SYNC_WALKS;
              end
            end
            SYNC_WALKS: begin
              if (!any_aborting) begin
                sync_q <= SYNC_DRAIN;
              end
            end
            default: begin
              if (drain_q == 4'd0) begin
                cpl_data_q <= {4'h1, 4'd0, first_q[23:0]};
                state_q <= CMD_CPL;
              end
            end
          endcase
        end

        default: begin
          if (cpl_valid_q & cpl_ready) begin
            state_q <= CMD_FIRST;
          end
        end
      endcase
    end
  end

  // Wait for the compare stages to drain into the response queue, then for every response queued before the sync.
  always_ff @(posedge clk) begin
    if (sync_q == SYNC_SETTLE) begin
      settle_q <= settle_q + 2'd1;
    end else begin
      settle_q <= 2'd0;
    end
    if (sync_q == SYNC_WALKS) begin
      drain_q <= rsp_count - {3'd0, rsp_dequeue};
    end else if (rsp_dequeue && (drain_q != 4'd0)) begin
      drain_q <= drain_q - 4'd1;
    end
  end

  // keep the packet beats
  always_ff @(posedge clk) begin
    if (accept & (state_q == CMD_FIRST)) begin
      first_q <= cmd_data;
    end
    if (accept & (state_q == CMD_SECOND)) begin
      second_q <= cmd_data[47:12];
    end
  end

  // Write the tables only on an edge that registers no key match, so that the match and the root of one lookup
  // come from one state of the tables: a lookup's matches are registered on the edge after lookup_valid_q rises,
  // and its root is read in the cycle after that.
  assign table_write = ~lookup_valid_q;

  // write the tables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vm_valid_q <= '0;
      ctx_valid_q <= '0;
    end else if ((state_q == CMD_EXEC) & table_write) begin
      if (first_opcode == OP_VM_SET) begin
        vm_valid_q[first_q[51:48]] <= first_q[32];
        vm_vmid_q[first_q[51:48]] <= first_q[15:0];
        vm_root_q[first_q[51:48]] <= second_q;
      end
      if (first_opcode == OP_CTX_SET) begin
        ctx_valid_q[first_q[52:48]] <= first_q[32];
        ctx_vmid_q[first_q[52:48]] <= first_q[15:0];
        ctx_asid_q[first_q[52:48]] <= first_q[31:16];
        ctx_root_q[first_q[52:48]] <= second_q;
      end
    end
  end

  // accept a beat only when the packet before it has been dealt with
  always_ff @(posedge clk) begin
    if (!port_rst_n | !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~init_busy & ~accept
               & ((state_q == CMD_FIRST) | (state_q == CMD_SECOND) | (state_q == CMD_DISCARD));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n | !rst_n) begin
      cpl_valid_q <= 1'b0;
    end else begin
      cpl_valid_q <= (state_q == CMD_CPL) & ~(cpl_valid_q & cpl_ready);
    end
  end

  assign cmd_ready = ready_q;
  assign cpl_valid = cpl_valid_q;
  assign cpl_data = cpl_data_q;

  // hash the broadcast page once it is loaded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_ready_q <= 1'b0;
    end else begin
      hash_ready_q <= inv_q.valid & ~sweep_done;
    end
  end

  always_ff @(posedge clk) begin
    hash_q.sig_4k <= signature_of(inv_q.vmid, inv_q.page, SIZE_4K);
    hash_q.sig_2m <= signature_of(inv_q.vmid, inv_q.page, SIZE_2M);
    hash_q.sig_1g <= signature_of(inv_q.vmid, inv_q.page, SIZE_1G);
    hash_q.bucket_small <= bucket_of(inv_q.vmid, inv_q.page, SIZE_4K);
    hash_q.bucket_large <= bucket_of(inv_q.vmid, inv_q.page, SIZE_1G);
  end

  assign inv = inv_q;
  assign inv_hash = hash_q;
  assign inv_active = inv_q.valid & hash_ready_q;

  // look up the tables: register the request, then the matches, then the selected roots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      match_valid_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= cfg_valid;
      match_valid_q <= lookup_valid_q;
      result_valid_q <= match_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    lookup_walk_q <= cfg_walk;
    lookup_vmid_q <= cfg_vmid;
    lookup_asid_q <= cfg_asid;
    match_walk_q <= lookup_walk_q;
    for (int entry = 0; entry < 16; entry++) begin
      vm_match_q[entry] <= vm_valid_q[entry] & (vm_vmid_q[entry] == lookup_vmid_q);
    end
    for (int entry = 0; entry < 32; entry++) begin
      ctx_match_q[entry] <= ctx_valid_q[entry] & (ctx_vmid_q[entry] == lookup_vmid_q)
                          & (ctx_asid_q[entry] == lookup_asid_q);
    end
    result_walk_q <= match_walk_q;
    result_vm_hit_q <= vm_hit;
    result_s2_root_q <= vm_root;
    result_ctx_hit_q <= ctx_hit;
    result_s1_root_q <= ctx_root;
  end

  // take the lowest matching entry
  always_comb begin
    vm_hit = 1'b0;
    vm_root = vm_root_q[0];
    for (int entry = 15; entry >= 0; entry--) begin
      if (vm_match_q[entry]) begin
        vm_hit = 1'b1;
        vm_root = vm_root_q[entry];
      end
    end
    ctx_hit = 1'b0;
    ctx_root = ctx_root_q[0];
    for (int entry = 31; entry >= 0; entry--) begin
      if (ctx_match_q[entry]) begin
        ctx_hit = 1'b1;
        ctx_root = ctx_root_q[entry];
      end
    end
  end

  assign cfg_done = result_valid_q;
  assign cfg_done_walk = result_walk_q;
  assign cfg_vm_hit = result_vm_hit_q;
  assign cfg_s2_root = result_s2_root_q;
  assign cfg_ctx_hit = result_ctx_hit_q;
  assign cfg_s1_root = result_s1_root_q;

endmodule
