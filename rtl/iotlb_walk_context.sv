// Nested walk context

module iotlb_walk_context
  import iotlb_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // start, release and abort
  input  logic             start,
  input  logic [35:0]      start_va,
  input  logic [15:0]      start_vmid,
  input  logic [15:0]      start_asid,
  input  logic             release_walk,
  input  logic             blocked,
  input  logic             fill_holding,

  // state seen by the miss queue and the invalidation compare
  output logic             busy,
  output logic             answering,
  output logic             aborting,
  output logic [35:0]      key_va,
  output logic [15:0]      key_vmid,
  output logic [15:0]      key_asid,
  output logic [1:0]       va_size,
  output logic [4:0]       record_valid,
  output logic [4:0][15:0] record_signature,
  output logic [4:0][1:0]  record_size,
  output logic [35:0]      result_pa,
  output logic [2:0]       result_perm,
  output logic [1:0]       result_fault,

  // configuration lookup
  output logic             cfg_req,
  input  logic             cfg_grant,
  input  logic             cfg_done,
  input  logic             cfg_vm_hit,
  input  logic [35:0]      cfg_s2_root,
  input  logic             cfg_ctx_hit,
  input  logic [35:0]      cfg_s1_root,

  // walk cache probe
  output logic             probe_req,
  output logic             probe_stage2,
  output logic [1:0]       probe_level,
  output logic [35:0]      probe_ipa,
  input  logic             probe_grant,
  input  logic             probe_done,
  input  logic             probe_hit,
  input  logic [35:0]      probe_table,
  input  logic [15:0]      probe_signature,
  input  logic [1:0]       probe_s2_size,
  input  logic [35:0]      probe_pa,
  input  logic [1:0]       probe_size,
  input  logic [2:0]       probe_perm,

  // walk cache fills
  output logic             s1_fill_req,
  output s1wc_row_t        s1_fill_row,
  input  logic             s1_fill_grant,
  output logic             s2_fill_req,
  output s2wc_row_t        s2_fill_row,
  input  logic             s2_fill_grant,

  // fabric reads
  output logic             read_req,
  output logic [47:3]      read_addr,
  input  logic             read_grant,
  input  logic             read_sent,
  input  logic             read_cancel,
  input  logic             read_done,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]      read_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             read_error,

  // leaf fill
  output logic             leaf_req,
  output leaf_row_t        leaf_row,
  input  logic             leaf_grant,
  input  logic             leaf_done
);

  typedef enum logic [4:0] {
    ST_IDLE,
    ST_CFG_REQ,
    ST_CFG_WAIT,
    ST_S1WC_REQ,
    ST_S1WC_WAIT,
    ST_S1_DESC,
    ST_S2WC_REQ,
    ST_S2WC_WAIT,
    ST_S2_READ,
    ST_S2_FILL,
    ST_S2_DONE,
    ST_S1_READ,
    ST_S1_FILL,
    ST_FINAL,
    ST_LEAF_REQ,
    ST_LEAF_WAIT,
    ST_ANSWER,
    ST_ABORT
  } state_t;

  typedef enum logic [1:0] {
    RD_IDLE,
    RD_WANT,
    RD_QUEUED,
    RD_OUT
  } read_state_t;

  state_t      state_q;
  read_state_t read_q;
  logic        answer_q;
  logic        leaf_req_q;

  // request
  logic [35:0] va_q;
  logic [15:0] vmid_q;
  logic [15:0] asid_q;

  // walk progress
  logic [35:0] s2_root_q;
  logic [1:0]  s1_level_q;
  logic [35:0] s1_table_q;
  logic [1:0]  probe_level_q;
  logic [35:0] ipa_q;
  logic        final_q;
  logic [1:0]  s2_level_q;
  logic [35:0] s2_pa_q;
  logic [2:0]  s2_perm_q;
  logic [1:0]  s2_size_q;
  logic [2:0]  s1_perm_q;
  logic        s1_global_q;
  logic [1:0]  s1_size_q;
  logic        s1_known_q;
  logic [47:3] read_addr_q;
  logic [2:0]  settle_q;
  s1wc_row_t   s1_fill_q;
  s2wc_row_t   s2_fill_q;

  // result
  logic [35:0] pa_q;
  logic [2:0]  perm_q;
  logic [1:0]  fault_q;

  // IPA records
  logic [4:0]       rec_valid_q;
  logic [4:0][15:0] rec_signature_q;
  logic [4:0][1:0]  rec_size_q;
  logic [2:0]       rec_count_q;
  logic [2:0]       rec_last;

  // descriptor fields
  logic        desc_valid;
  logic        desc_table;
  logic [2:0]  desc_perm;
  logic        desc_global;
  logic [35:0] desc_addr;
  logic [1:0]  s2_leaf_size;
  logic [1:0]  s1_leaf_size;
  logic        s2_fault;
  logic        s1_fault;
  logic [35:0] s2_leaf_pa;
  logic [35:0] s1_leaf_ipa;
  logic        read_arrived;
  logic        start_abort;
  logic        next_read;

  assign desc_valid = read_data[0];
  assign desc_table = read_data[1];
  assign desc_perm = {read_data[4], read_data[3], read_data[2]};
  assign desc_global = read_data[5];
  assign desc_addr = read_data[47:12];

  // size of a leaf found at a level
  assign s2_leaf_size = (s2_level_q == 2'd1) ? SIZE_1G : ((s2_level_q == 2'd2) ? SIZE_2M : SIZE_4K);
  assign s1_leaf_size = (s1_level_q == 2'd1) ? SIZE_1G : ((s1_level_q == 2'd2) ? SIZE_2M : SIZE_4K);

  // translation faults of a descriptor
  assign s2_fault = ~desc_valid | ((s2_level_q == 2'd0) & ~desc_table) | ((s2_level_q == 2'd3) & ~desc_table);
  assign s1_fault = ~desc_valid | ((s1_level_q == 2'd0) & ~desc_table) | ((s1_level_q == 2'd3) & ~desc_table);

  assign s2_leaf_pa = merge_page(desc_addr, s2_leaf_size, ipa_q);
  assign s1_leaf_ipa = merge_page(desc_addr, s1_leaf_size, va_q);

  assign read_arrived = (read_q == RD_OUT) & read_done;
  // A walk that the miss queue releases in ST_ANSWER has no request left, so the release wins over an abort there.
  assign start_abort = blocked & (state_q != ST_IDLE) & (state_q != ST_ABORT)
                     & ~((state_q == ST_ANSWER) & release_walk);
  assign rec_last = rec_count_q - 3'd1;

  // the walk moves on to another fabric read
  assign next_read = ~start_abort
                   & (((state_q == ST_S2WC_WAIT) & probe_done & ~probe_hit)
                      | ((state_q == ST_S2_READ) & read_arrived & ~read_error & ~s2_fault
                         & (s2_level_q != 2'd3) & desc_table)
                      | ((state_q == ST_S2_DONE) & ~final_q));

  // Step the walk. The leaf request has a flop of its own, set on entry to ST_LEAF_REQ and cleared on exit, so
  // that the leaf arbiter and the row select into the fill unit start from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= ST_IDLE;
      leaf_req_q <= 1'b0;
      rec_valid_q <= '0;
      rec_count_q <= 3'd0;
      settle_q <= 3'd0;
    end else if (start_abort) begin
      state_q <= ST_ABORT;
      leaf_req_q <= 1'b0;
      rec_valid_q <= '0;
      rec_count_q <= 3'd0;
      settle_q <= 3'd0;
    end else begin
      case (state_q)
        ST_IDLE: begin
          if (start) begin
            state_q <= ST_CFG_REQ;
            rec_valid_q <= '0;
            rec_count_q <= 3'd0;
          end
        end

        ST_CFG_REQ: begin
          if (cfg_grant) begin
            state_q <= ST_CFG_WAIT;
          end
        end

        ST_CFG_WAIT: begin
          if (cfg_done) begin
            if (cfg_vm_hit & cfg_ctx_hit) begin
              state_q <= ST_S1WC_REQ;
            end else begin
              state_q <= ST_ANSWER;
            end
          end
        end

        ST_S1WC_REQ: begin
          if (probe_grant) begin
            state_q <= ST_S1WC_WAIT;
          end
        end

        ST_S1WC_WAIT: begin
          if (probe_done) begin
            if (probe_hit) begin
              rec_valid_q[rec_count_q] <= 1'b1;
              rec_signature_q[rec_count_q] <= probe_signature;
              rec_size_q[rec_count_q] <= probe_s2_size;
              rec_count_q <= rec_count_q + 3'd1;
              state_q <= ST_S1_DESC;
            end else if (probe_level_q == 2'd0) begin
              state_q <= ST_S1_DESC;
            end else begin
              state_q <= ST_S1WC_REQ;
            end
          end
        end

        ST_S1_DESC: begin
          rec_valid_q[rec_count_q] <= 1'b1;
          rec_signature_q[rec_count_q] <= signature_of(vmid_q, s1_table_q, SIZE_1G);
          rec_size_q[rec_count_q] <= SIZE_1G;
          rec_count_q <= rec_count_q + 3'd1;
          state_q <= ST_S2WC_REQ;
        end

        ST_FINAL: begin
          rec_valid_q[rec_count_q] <= 1'b1;
          rec_signature_q[rec_count_q] <= signature_of(vmid_q, ipa_q, SIZE_1G);
          rec_size_q[rec_count_q] <= SIZE_1G;
          rec_count_q <= rec_count_q + 3'd1;
          state_q <= ST_S2WC_REQ;
        end

        ST_S2WC_REQ: begin
          if (probe_grant) begin
            state_q <= ST_S2WC_WAIT;
          end
        end

        ST_S2WC_WAIT: begin
          if (probe_done) begin
            if (probe_hit) begin
              rec_signature_q[rec_last] <= signature_of(vmid_q, ipa_q, probe_size);
              rec_size_q[rec_last] <= probe_size;
              state_q <= ST_S2_DONE;
            end else begin
              state_q <= ST_S2_READ;
            end
          end
        end

        ST_S2_READ: begin
          if (read_arrived) begin
            if (read_error) begin
              state_q <= ST_ANSWER;
            end else if (s2_fault) begin
              state_q <= ST_ANSWER;
            end else if ((s2_level_q != 2'd3) & desc_table) begin
              state_q <= ST_S2_READ;
            end else begin
              rec_signature_q[rec_last] <= signature_of(vmid_q, ipa_q, s2_leaf_size);
              rec_size_q[rec_last] <= s2_leaf_size;
              state_q <= ST_S2_FILL;
            end
          end
        end

        ST_S2_FILL: begin
          if (s2_fill_grant) begin
            state_q <= ST_S2_DONE;
          end
        end

        ST_S2_DONE: begin
          if (final_q) begin
            state_q <= ST_LEAF_REQ;
            leaf_req_q <= 1'b1;
          end else begin
            state_q <= ST_S1_READ;
          end
        end

        ST_S1_READ: begin
          if (read_arrived) begin
            if (read_error) begin
              state_q <= ST_ANSWER;
            end else if (s1_fault) begin
              state_q <= ST_ANSWER;
            end else if ((s1_level_q != 2'd3) & desc_table) begin
              state_q <= ST_S1_FILL;
            end else begin
              state_q <= ST_FINAL;
            end
          end
        end

        ST_S1_FILL: begin
          if (s1_fill_grant) begin
            state_q <= ST_S1_DESC;
          end
        end

        ST_LEAF_REQ: begin
          if (leaf_grant) begin
            state_q <= ST_LEAF_WAIT;
            leaf_req_q <= 1'b0;
          end
        end

        ST_LEAF_WAIT: begin
          if (leaf_done) begin
            state_q <= ST_ANSWER;
          end
        end

        ST_ANSWER: begin
          if (release_walk) begin
            state_q <= ST_IDLE;
          end
        end

        default: begin
          // Restart only once the old read, probe and fills are gone and the match has cleared.
          if (settle_q != 3'd4) begin
            settle_q <= settle_q + 3'd1;
          end else if (!blocked && (read_q == RD_IDLE) && !fill_holding) begin
            state_q <= ST_CFG_REQ;
          end
        end
      endcase
    end
  end

  // walk data
  always_ff @(posedge clk) begin
    if (state_q == ST_IDLE) begin
      va_q <= start_va;
      vmid_q <= start_vmid;
      asid_q <= start_asid;
    end

    case (state_q)
      ST_CFG_REQ: begin
        s1_known_q <= 1'b0;
        probe_level_q <= 2'd2;
        final_q <= 1'b0;
      end

      ST_CFG_WAIT: begin
        s2_root_q <= cfg_s2_root;
        s1_table_q <= cfg_s1_root;
        s1_level_q <= 2'd0;
        pa_q <= 36'd0;
        perm_q <= 3'd0;
        fault_q <= FAULT_CONFIG;
      end

      ST_S1WC_WAIT: begin
        if (probe_done & probe_hit) begin
          s1_table_q <= probe_table;
          s1_level_q <= probe_level_q + 2'd1;
        end
        if (probe_done & ~probe_hit) begin
          probe_level_q <= probe_level_q - 2'd1;
        end
      end

      ST_S1_DESC: begin
        ipa_q <= s1_table_q;
      end

      ST_S2WC_WAIT: begin
        if (probe_done) begin
          s2_pa_q <= merge_page(probe_pa, probe_size, ipa_q);
          s2_perm_q <= probe_perm;
          s2_size_q <= probe_size;
          s2_level_q <= 2'd0;
          read_addr_q <= {s2_root_q, table_index(ipa_q, 2'd0)};
        end
      end

      ST_S2_READ: begin
        if (read_arrived) begin
          s2_pa_q <= s2_leaf_pa;
          s2_perm_q <= desc_perm;
          s2_size_q <= s2_leaf_size;
          s2_level_q <= s2_level_q + 2'd1;
          read_addr_q <= {desc_addr, table_index(ipa_q, s2_level_q + 2'd1)};
          s2_fill_q.spare <= '0;
          s2_fill_q.perm <= desc_perm;
          s2_fill_q.pa <= align_page(desc_addr, s2_leaf_size);
          s2_fill_q.ipa <= ipa_q;
          s2_fill_q.vmid <= vmid_q;
          s2_fill_q.size <= s2_leaf_size;
          s2_fill_q.valid <= 1'b1;
          fault_q <= read_error ? FAULT_CONFIG : FAULT_S2;
        end
      end

      ST_S2_DONE: begin
        read_addr_q <= {s2_pa_q, table_index(va_q, s1_level_q)};
        if (final_q) begin
          pa_q <= s2_pa_q;
          perm_q <= s1_perm_q & s2_perm_q;
          fault_q <= FAULT_NONE;
        end
      end

      ST_S1_READ: begin
        if (read_arrived) begin
          s1_table_q <= desc_addr;
          s1_perm_q <= desc_perm;
          s1_global_q <= desc_global;
          s1_size_q <= s1_leaf_size;
          ipa_q <= s1_leaf_ipa;
          s1_fill_q.spare <= '0;
          s1_fill_q.s2_size <= rec_size_q[rec_last];
          s1_fill_q.signature <= rec_signature_q[rec_last];
          s1_fill_q.next_table <= desc_addr;
          s1_fill_q.va <= s1wc_prefix(va_q, s1_level_q);
          s1_fill_q.asid <= asid_q;
          s1_fill_q.vmid <= vmid_q;
          s1_fill_q.level <= s1_level_q;
          s1_fill_q.valid <= 1'b1;
          fault_q <= read_error ? FAULT_CONFIG : FAULT_S1;
        end
      end

      ST_S1_FILL: begin
        if (s1_fill_grant) begin
          s1_level_q <= s1_level_q + 2'd1;
        end
      end

      ST_FINAL: begin
        s1_known_q <= 1'b1;
        final_q <= 1'b1;
      end

      default: begin
      end
    endcase

    // Clear the fill rows' valid bits at reset. A row is offered only once it is complete, so
    // without a reset synthesis ties the bit to one and the netlist no longer matches the RTL.
    if (!rst_n) begin
      s1_fill_q.valid <= 1'b0;
      s2_fill_q.valid <= 1'b0;
    end
  end

  // track the fabric read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= RD_IDLE;
    end else begin
      case (read_q)
        RD_IDLE: begin
          if (next_read) begin
            read_q <= RD_WANT;
          end
        end
        RD_WANT: begin
          // A read granted in the cycle of an abort is already in the read register, so track it to its answer.
          if (read_grant) begin
            read_q <= RD_QUEUED;
          end else if (start_abort) begin
            read_q <= RD_IDLE;
          end
        end
        RD_QUEUED: begin
          if (read_sent) begin
            read_q <= RD_OUT;
          end
        end
        default: begin
          if (read_done) begin
            read_q <= next_read ? RD_WANT : RD_IDLE;
          end else if (read_cancel) begin
            read_q <= (start_abort | aborting) ? RD_IDLE : RD_WANT;
          end
        end
      endcase
    end
  end

  // Offer the answer from the second cycle in ST_ANSWER on, and withdraw it in the cycle that the state leaves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_q <= 1'b0;
    end else begin
      answer_q <= (state_q == ST_ANSWER) & ~start_abort & ~release_walk;
    end
  end

  // state for the miss queue
  assign busy = state_q != ST_IDLE;
  assign answering = answer_q;
  assign aborting = state_q == ST_ABORT;
  assign key_va = va_q;
  assign key_vmid = vmid_q;
  assign key_asid = asid_q;
  assign result_pa = pa_q;
  assign result_perm = perm_q;
  assign result_fault = fault_q;

  // state for the invalidation compare
  assign va_size = s1_known_q ? s1_size_q : SIZE_1G;
  assign record_valid = rec_valid_q;
  assign record_signature = rec_signature_q;
  assign record_size = rec_size_q;

  // requests
  assign cfg_req = state_q == ST_CFG_REQ;
  assign probe_req = (state_q == ST_S1WC_REQ) | (state_q == ST_S2WC_REQ);
  assign probe_stage2 = state_q == ST_S2WC_REQ;
  assign probe_level = probe_level_q;
  assign probe_ipa = ipa_q;
  assign s1_fill_req = state_q == ST_S1_FILL;
  assign s1_fill_row = s1_fill_q;
  assign s2_fill_req = state_q == ST_S2_FILL;
  assign s2_fill_row = s2_fill_q;
  assign read_req = read_q == RD_WANT;
  assign read_addr = read_addr_q;
  assign leaf_req = leaf_req_q;

  // leaf entry
  always_comb begin
    leaf_row.spare = 2'd0;
    leaf_row.s1_size = s1_size_q;
    leaf_row.signature = signature_of(vmid_q, ipa_q, s2_size_q);
    leaf_row.s2_size = s2_size_q;
    leaf_row.s2_perm = s2_perm_q;
    leaf_row.s1_perm = s1_perm_q;
    leaf_row.pa = s2_pa_q;
    leaf_row.va = va_q[35:8];
    leaf_row.vmid = vmid_q;
    leaf_row.asid = asid_q;
    leaf_row.global_map = s1_global_q;
    leaf_row.size = (s1_size_q < s2_size_q) ? s1_size_q : s2_size_q;
    leaf_row.valid = 1'b1;
  end

endmodule
