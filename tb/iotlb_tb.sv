// IOTLB testbench

module iotlb_tb;
  import iotlb_model_pkg::*;

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  real    core_period = 1.111;
  real    fab_period = 1.333;
  real    fab_ratio = 1.2;
  longint watchdog_cycles = 40000;

  // SYNC completion bound under an unbroken hit stream, from its acceptance
  localparam int SYNC_BOUND = 13000;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;

  // translation port
  logic         xlt_req_valid = 1'b0;
  logic         xlt_req_ready;
  logic [47:0]  xlt_req_va = '0;
  logic [15:0]  xlt_req_vmid = '0;
  logic [15:0]  xlt_req_asid = '0;
  logic [7:0]   xlt_req_tag = '0;
  logic         xlt_rsp_valid;
  logic         xlt_rsp_ready = 1'b0;
  logic [7:0]   xlt_rsp_tag;
  logic [47:12] xlt_rsp_pa;
  logic [2:0]   xlt_rsp_perm;
  logic [1:0]   xlt_rsp_fault;

  // walk port
  logic         walk_req_valid;
  logic         walk_req_ready;
  logic [47:3]  walk_req_addr;
  logic [3:0]   walk_req_id;
  logic         walk_rsp_valid;
  logic         walk_rsp_ready;
  logic [63:0]  walk_rsp_data = '0;
  logic [3:0]   walk_rsp_id = '0;
  logic         walk_rsp_err = 1'b0;

  // command port
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         cmd_last = 1'b0;
  logic         cpl_valid;
  logic         cpl_ready = 1'b0;
  logic [31:0]  cpl_data;

  // scan, held off
  logic [8:0]   scan_out;

  iotlb dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_va     (xlt_req_va),
    .xlt_req_vmid   (xlt_req_vmid),
    .xlt_req_asid   (xlt_req_asid),
    .xlt_req_tag    (xlt_req_tag),
    .xlt_rsp_valid  (xlt_rsp_valid),
    .xlt_rsp_ready  (xlt_rsp_ready),
    .xlt_rsp_tag    (xlt_rsp_tag),
    .xlt_rsp_pa     (xlt_rsp_pa),
    .xlt_rsp_perm   (xlt_rsp_perm),
    .xlt_rsp_fault  (xlt_rsp_fault),
    .walk_req_valid (walk_req_valid),
    .walk_req_ready (walk_req_ready),
    .walk_req_addr  (walk_req_addr),
    .walk_req_id    (walk_req_id),
    .walk_rsp_valid (walk_rsp_valid),
    .walk_rsp_ready (walk_rsp_ready),
    .walk_rsp_data  (walk_rsp_data),
    .walk_rsp_id    (walk_rsp_id),
    .walk_rsp_err   (walk_rsp_err),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_last       (cmd_last),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // bench state

  iotlb_model model;
  int     errors = 0;
  bit     started = 1'b0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  int     core_low_edges = 0;
  int     core_high_edges = 0;
  int     fab_low_edges = 0;
  int     fab_high_edges = 0;

  // requests
  typedef struct {
    longint    serial;
    bit [47:0] va;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [7:0]  tag;
    longint    accepted;
  } request_t;

  request_t req_queue[$];
  request_t req_now;
  request_t outstanding[bit [7:0]];
  bit       tag_busy[256] = '{default: 1'b0};
  longint   tag_quarantine[256] = '{default: 0};
  answer_t  answers[longint];
  longint   latency_of[longint];
  longint   answered_at[longint];

  // Three merged walk answers under a hit stream: the fill's two held leaf cycles, then up to 16 cycles of
  // answer hold plus a few for each answer, with margin.
  localparam int ANSWER_BOUND = 150;
  longint   next_serial = 1;
  longint   requests_accepted = 0;
  longint   responses = 0;
  longint   first_accept_after_reset = -1;
  longint   first_ready_after_reset = -1;
  longint   req_ready_low = 0;
  longint   late_transfers = 0;
  int       req_gap_pct = 0;

  // traffic generator
  class page_ref;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [47:0] va;
  endclass
  page_ref traffic_pool[$];
  int      traffic_pct = 0;

  // measurement window
  bit     window_open = 1'b0;
  longint window_start = 0;
  longint window_responses = 0;
  longint window_latency_max = 0;

  // commands
  typedef struct {
    bit [63:0] data;
    bit        last;
    int        packet;
  } beat_t;

  localparam int PKT_VM_SET = 0;
  localparam int PKT_CTX_SET = 1;
  localparam int PKT_INV = 2;
  localparam int PKT_SYNC = 3;
  localparam int PKT_BAD = 4;

  typedef struct {
    int         kind;
    int         entry;
    bit         valid;
    bit [15:0]  vmid;
    bit [15:0]  asid;
    bit [47:12] root;
    inv_t       inv;
    bit [23:0]  token;
    bit [31:0]  error_cpl;
  } packet_t;

  typedef struct {
    bit [31:0] data;
    bit        is_sync;
    int        limit;
    bit [23:0] token;
    longint    accepted;
  } completion_t;

  beat_t       cmd_queue[$];
  beat_t       cmd_now;
  packet_t     packets[int];
  int          next_packet = 1;
  completion_t expected_cpl[$];
  bit          sync_pending = 1'b0;
  bit [23:0]   next_token = 24'h000100;
  longint      sync_done_cycle[bit [23:0]];
  longint      sync_accept_cycle[bit [23:0]];
  longint      packet_done_cycle[int];
  int          cpl_wait_edges = 0;
  int          cmd_gap_pct = 0;
  longint      syncs_done = 0;
  longint      completions = 0;

  // back-pressure
  int rsp_ready_pct = 100;
  int rsp_stall_per_10k = 0;
  int cpl_ready_pct = 100;
  int cpl_stall_per_10k = 0;
  int walk_ready_pct = 100;
  int walk_stall_per_10k = 0;
  int stall_min = 20;
  int stall_max = 200;
  int rsp_stall_left = 0;
  int rsp_budget = -1;
  int cpl_stall_left = 0;
  int walk_stall_left = 0;

  // fabric memory
  typedef struct {
    bit [44:0] addr;
    bit [3:0]  id;
    bit [63:0] data;
    bit        err;
    longint    due;
  } fab_read_t;

  fab_read_t fab_pending[$];
  fab_read_t fab_now;
  bit        fab_presenting = 1'b0;
  bit        fab_id_busy[16] = '{default: 1'b0};
  bit        fab_hold[bit [44:0]];
  int        reads_of[bit [44:0]];
  int        answers_of[bit [44:0]];
  logic      rsp_valid_q = 1'b0;
  logic      walk_ready_q = 1'b0;
  logic      walk_ready_force = 1'b0;
  int        fab_delay_min = 1;
  int        fab_delay_max = 12;
  longint    reads_total = 0;
  longint    reads_in_reset = 0;
  longint    fab_answers = 0;
  longint    last_answer_core_cycle = 0;
  realtime   last_core_edge = 0.0;
  realtime   last_fab_edge = 0.0;
  bit        trace_walk = 1'b0;

  assign walk_rsp_valid = rsp_valid_q & rst_fab_n;
  assign walk_req_ready = walk_ready_q | walk_ready_force;

  // previous edge samples for the handshake rules
  logic         prev_rsp_valid = 1'b0;
  logic         prev_rsp_ready = 1'b0;
  logic [52:0]  prev_rsp_payload = '0;
  logic         prev_cpl_valid = 1'b0;
  logic         prev_cpl_ready = 1'b0;
  logic [31:0]  prev_cpl_data = '0;
  logic         prev_wreq_valid = 1'b0;
  logic         prev_wreq_ready = 1'b0;
  logic [48:0]  prev_wreq_payload = '0;

  // ---------------------------------------------------------------------------
  // reporting

  function automatic void finish_run();
    $display("SUMMARY test %s seed %0d core cycles %0d requests %0d responses %0d reads %0d answers %0d syncs %0d completions %0d late transfers %0d",
             test_name, seed, core_cycle, requests_accepted, responses, reads_total, fab_answers, syncs_done,
             completions, late_transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s (core cycle %0d, %0.3f ns)", text, core_cycle, $realtime);
    if (errors >= 12)
      finish_run();
  endfunction

  function automatic void case_result(string name, int errors_before);
    if (errors == errors_before)
      $display("CASE %s ... ok (cycle %0d)", name, core_cycle);
    else
      $display("CASE %s ... FAILED (cycle %0d)", name, core_cycle);
  endfunction

  // A two-flop synchroniser puts the logic in reset by the third edge after the pin falls, and takes
  // it out no earlier than the second edge after the pin rises, so ports stay shut from edge 4 to edge 3.
  function automatic bit core_blocked();
    return core_low_edges >= 4 || (core_high_edges >= 1 && core_high_edges <= 3);
  endfunction

  function automatic bit fab_blocked();
    return fab_low_edges >= 4 || (fab_high_edges >= 1 && fab_high_edges <= 3);
  endfunction

  function automatic void note_late(string port, int edges);
    late_transfers++;
    if (edges == 3)
      $display("NOTE %s transfer on the third edge after the reset pin fell", port);
  endfunction

  function automatic bit core_settled();
    return rst_core_n && core_high_edges > 4;
  endfunction

  // ---------------------------------------------------------------------------
  // requests

  function automatic longint request(bit [15:0] vmid, bit [15:0] asid, bit [47:0] va);
    request_t r;
    model.track(vmid, asid, va);
    r.serial = next_serial++;
    r.va = va;
    r.vmid = vmid;
    r.asid = asid;
    r.tag = 0;
    r.accepted = 0;
    req_queue.push_back(r);
    return r.serial;
  endfunction

  function automatic int alloc_tag();
    int start;
    start = $urandom_range(0, 255);
    for (int i = 0; i < 256; i++) begin
      int t;
      t = (start + i) % 256;
      if (!tag_busy[t] && tag_quarantine[t] <= core_cycle)
        return t;
    end
    return -1;
  endfunction

  function automatic void take_request();
    request_t r;
    r = req_now;
    r.accepted = core_cycle;
    if (core_blocked()) begin
      fail($sformatf("xlt_req transfer while the core is in reset (edge %0d after rst_core_n %s)",
                     core_low_edges > 0 ? core_low_edges : core_high_edges, core_low_edges > 0 ? "fell" : "rose"));
      tag_quarantine[r.tag] = core_cycle + 4000;
      tag_busy[r.tag] = 1'b0;
      return;
    end
    outstanding[r.tag] = r;
    requests_accepted++;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = core_cycle;
  endfunction

  function automatic void take_response();
    request_t r;
    answer_t  got;
    int       verdict;
    if (core_blocked()) begin
      fail("xlt_rsp transfer while the core is in reset");
      return;
    end
    if (!outstanding.exists(xlt_rsp_tag)) begin
      if (tag_quarantine[xlt_rsp_tag] > core_cycle)
        fail($sformatf("response tag %02h answers a request accepted before a core reset", xlt_rsp_tag));
      else
        fail($sformatf("response tag %02h matches no outstanding request", xlt_rsp_tag));
      return;
    end
    r = outstanding[xlt_rsp_tag];
    outstanding.delete(xlt_rsp_tag);
    tag_busy[xlt_rsp_tag] = 1'b0;
    got.fault = xlt_rsp_fault;
    got.pa = xlt_rsp_pa;
    got.perm = xlt_rsp_perm;
    responses++;
    answers[r.serial] = got;
    latency_of[r.serial] = core_cycle - r.accepted;
    answered_at[r.serial] = core_cycle;
    if (got.fault != FAULT_NONE && (got.pa != 0 || got.perm != 0))
      fail($sformatf("tag %02h fault %0d with pa %h perm %03b (must be zero)", r.tag, got.fault,
                     {got.pa, 12'h0}, got.perm));
    verdict = model.judge(r.vmid, r.asid, r.va, got);
    if (verdict != 1)
      fail($sformatf("%s: vmid %04h asid %04h va %h tag %02h accepted at %0d got %s, allowed%s",
                     verdict == 2 ? "translation removed by a completed SYNC" : "wrong translation",
                     r.vmid, r.asid, r.va, r.tag, r.accepted, answer_text(got),
                     model.allowed_text(r.vmid, r.asid, r.va)));
    if (window_open) begin
      window_responses++;
      if (r.accepted >= window_start && core_cycle - r.accepted > window_latency_max)
        window_latency_max = core_cycle - r.accepted;
    end
  endfunction

  function automatic void drive_request(bit fire);
    if (fire || !xlt_req_valid) begin
      int tag;
      tag = -1;
      if (req_queue.size() > 0 && (req_gap_pct == 0 || $urandom_range(0, 99) >= req_gap_pct))
        tag = alloc_tag();
      if (tag >= 0) begin
        req_now = req_queue.pop_front();
        req_now.tag = 8'(tag);
        tag_busy[tag] = 1'b1;
        xlt_req_valid <= 1'b1;
        xlt_req_va <= req_now.va | 48'($urandom_range(0, 4095));
        xlt_req_vmid <= req_now.vmid;
        xlt_req_asid <= req_now.asid;
        xlt_req_tag <= req_now.tag;
      end else
        xlt_req_valid <= 1'b0;
    end
  endfunction

  function automatic void generate_traffic();
    page_ref p;
    if (traffic_pct == 0 || traffic_pool.size() == 0 || req_queue.size() >= 3)
      return;
    if ($urandom_range(0, 99) >= traffic_pct)
      return;
    p = traffic_pool[$urandom_range(0, traffic_pool.size() - 1)];
    void'(request(p.vmid, p.asid, p.va));
  endfunction

  // ---------------------------------------------------------------------------
  // commands

  function automatic int new_packet(packet_t p);
    int id;
    id = next_packet++;
    packets[id] = p;
    return id;
  endfunction

  function automatic void push_beat(bit [63:0] data, bit last, int packet);
    beat_t b;
    b.data = data;
    b.last = last;
    b.packet = packet;
    cmd_queue.push_back(b);
  endfunction

  function automatic packet_t blank_packet(int kind);
    packet_t p;
    p.kind = kind;
    p.entry = 0;
    p.valid = 0;
    p.vmid = 0;
    p.asid = 0;
    p.root = 0;
    p.inv = '{op: 0, vmid: 0, asid: 0, all_asid: 0, all_va: 0, page: 0};
    p.token = 0;
    p.error_cpl = 0;
    return p;
  endfunction

  function automatic int vm_set(int entry, bit valid, bit [15:0] vmid, bit [47:12] root);
    packet_t p;
    int      id;
    p = blank_packet(PKT_VM_SET);
    p.entry = entry;
    p.valid = valid;
    p.vmid = vmid;
    p.root = root;
    id = new_packet(p);
    push_beat({OP_VM_SET, 4'h0, 4'(entry), 15'h0, valid, 16'h0, vmid}, 1'b0, id);
    push_beat({16'h0, root, 12'h0}, 1'b1, id);
    return id;
  endfunction

  function automatic int ctx_set(int entry, bit valid, bit [15:0] vmid, bit [15:0] asid, bit [47:12] root);
    packet_t p;
    int      id;
    p = blank_packet(PKT_CTX_SET);
    p.entry = entry;
    p.valid = valid;
    p.vmid = vmid;
    p.asid = asid;
    p.root = root;
    id = new_packet(p);
    push_beat({OP_CTX_SET, 3'h0, 5'(entry), 15'h0, valid, asid, vmid}, 1'b0, id);
    push_beat({16'h0, root, 12'h0}, 1'b1, id);
    return id;
  endfunction

  function automatic int inv_s1(bit [15:0] vmid, bit [15:0] asid, bit all_asid, bit all_va, bit [47:0] va);
    packet_t p;
    int      id;
    p = blank_packet(PKT_INV);
    p.inv = '{op: OP_INV_S1, vmid: vmid, asid: asid, all_asid: all_asid, all_va: all_va, page: va[47:12]};
    id = new_packet(p);
    push_beat({OP_INV_S1, 21'h0, all_va, all_asid, 1'b0, asid, vmid}, 1'b0, id);
    push_beat({16'h0, va[47:12], 12'h0}, 1'b1, id);
    return id;
  endfunction

  function automatic int inv_s2(bit [15:0] vmid, bit [47:0] ipa);
    packet_t p;
    int      id;
    p = blank_packet(PKT_INV);
    p.inv = '{op: OP_INV_S2, vmid: vmid, asid: 0, all_asid: 0, all_va: 0, page: ipa[47:12]};
    id = new_packet(p);
    push_beat({OP_INV_S2, 40'h0, vmid}, 1'b0, id);
    push_beat({16'h0, ipa[47:12], 12'h0}, 1'b1, id);
    return id;
  endfunction

  function automatic int inv_s2_vm(bit [15:0] vmid);
    packet_t p;
    int      id;
    p = blank_packet(PKT_INV);
    p.inv = '{op: OP_INV_S2_VM, vmid: vmid, asid: 0, all_asid: 0, all_va: 0, page: 0};
    id = new_packet(p);
    push_beat({OP_INV_S2_VM, 40'h0, vmid}, 1'b1, id);
    return id;
  endfunction

  function automatic bit [23:0] sync();
    packet_t p;
    int      id;
    p = blank_packet(PKT_SYNC);
    p.token = next_token;
    next_token = next_token + 24'h000101;
    id = new_packet(p);
    push_beat({OP_SYNC, 32'h0, p.token}, 1'b1, id);
    return p.token;
  endfunction

  // malformed packet: the beats as given and the error completion that it must raise
  function automatic int bad_packet(bit [63:0] beats[$], bit lasts[$], int code);
    packet_t p;
    int      id;
    p = blank_packet(PKT_BAD);
    p.error_cpl = {4'hE, 4'(code), 16'h0, beats[0][63:56]};
    id = new_packet(p);
    foreach (beats[i])
      push_beat(beats[i], lasts[i], id);
    return id;
  endfunction

  function automatic void apply_packet(int id);
    packet_t     p;
    completion_t c;
    p = packets[id];
    packet_done_cycle[id] = core_cycle;
    case (p.kind)
      PKT_VM_SET: begin
        model.vm_valid[p.entry] = p.valid;
        model.vm_vmid[p.entry] = p.vmid;
        model.vm_root[p.entry] = p.root;
        model.refresh();
      end
      PKT_CTX_SET: begin
        model.ctx_valid[p.entry] = p.valid;
        model.ctx_vmid[p.entry] = p.vmid;
        model.ctx_asid[p.entry] = p.asid;
        model.ctx_root[p.entry] = p.root;
        model.refresh();
      end
      PKT_INV:
        void'(model.note_inv(p.inv));
      PKT_SYNC: begin
        c.data = {8'h10, p.token};
        c.is_sync = 1'b1;
        c.limit = model.inv_seq;
        c.token = p.token;
        c.accepted = core_cycle;
        expected_cpl.push_back(c);
        sync_pending = 1'b1;
        sync_accept_cycle[p.token] = core_cycle;
      end
      default: begin
        c.data = p.error_cpl;
        c.is_sync = 1'b0;
        c.limit = 0;
        c.token = 0;
        c.accepted = core_cycle;
        expected_cpl.push_back(c);
      end
    endcase
  endfunction

  function automatic void take_beat();
    if (core_blocked())
      fail($sformatf("cmd transfer while the core is in reset (edge %0d after rst_core_n %s)",
                     core_low_edges > 0 ? core_low_edges : core_high_edges, core_low_edges > 0 ? "fell" : "rose"));
    if (sync_pending)
      fail("command beat accepted before the completion of an earlier SYNC");
    if (cpl_wait_edges >= 2)
      fail("command beat accepted while a completion has waited on cpl_ready for two cycles");
    if (cmd_now.last)
      apply_packet(cmd_now.packet);
  endfunction

  function automatic void take_completion();
    completion_t c;
    if (core_blocked())
      fail("cpl transfer while the core is in reset");
    completions++;
    if (expected_cpl.size() == 0) begin
      fail($sformatf("completion %08h with none expected", cpl_data));
      return;
    end
    c = expected_cpl.pop_front();
    if (cpl_data != c.data)
      fail($sformatf("completion %08h, expected %08h", cpl_data, c.data));
    if (c.is_sync) begin
      int dropped;
      dropped = model.sync_done(c.limit);
      sync_pending = 1'b0;
      sync_done_cycle[c.token] = core_cycle;
      syncs_done++;
    end
  endfunction

  function automatic void drive_command(bit fire);
    if (fire || !cmd_valid) begin
      if (cmd_queue.size() > 0 && (cmd_gap_pct == 0 || $urandom_range(0, 99) >= cmd_gap_pct)) begin
        cmd_now = cmd_queue.pop_front();
        cmd_valid <= 1'b1;
        cmd_data <= cmd_now.data;
        cmd_last <= cmd_now.last;
      end else
        cmd_valid <= 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // back-pressure

  function automatic bit ready_draw(int pct, int stall_per_10k, inout int stall_left);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_per_10k > 0 && $urandom_range(0, 9999) < stall_per_10k) begin
      stall_left = $urandom_range(stall_min, stall_max);
      return 1'b0;
    end
    return $urandom_range(0, 99) < pct;
  endfunction

  // ---------------------------------------------------------------------------
  // core reset as seen by the bench

  function automatic void core_reset_effect();
    foreach (outstanding[t])
      tag_quarantine[t] = core_cycle + 4000;
    outstanding.delete();
    foreach (tag_busy[t])
      tag_busy[t] = 1'b0;
    if (xlt_req_valid)
      tag_busy[req_now.tag] = 1'b1;
    cmd_queue.delete();
    cmd_valid <= 1'b0;
    expected_cpl.delete();
    sync_pending = 1'b0;
    model.core_reset();
    first_accept_after_reset = -1;
    first_ready_after_reset = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // core clock side

  always @(posedge clk_core) begin
    bit req_fire;
    bit rsp_fire;
    bit cmd_fire;
    bit cpl_fire;

    core_cycle++;
    last_core_edge = $realtime;
    if (!rst_core_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    req_fire = xlt_req_valid && xlt_req_ready;
    rsp_fire = xlt_rsp_valid && xlt_rsp_ready;
    cmd_fire = cmd_valid && cmd_ready;
    cpl_fire = cpl_valid && cpl_ready;

    if (core_low_edges == 4)
      core_reset_effect();
    if (core_low_edges == 3 && (req_fire || rsp_fire || cmd_fire || cpl_fire))
      note_late("core port", 3);

    if (started) begin
      // hold rules on the outputs
      if (core_settled() && prev_rsp_valid && !prev_rsp_ready &&
          (!xlt_rsp_valid || prev_rsp_payload != {xlt_rsp_tag, xlt_rsp_pa, xlt_rsp_perm, xlt_rsp_fault}))
        fail("xlt_rsp_valid or its payload changed before the transfer");
      if (core_settled() && prev_cpl_valid && !prev_cpl_ready && (!cpl_valid || prev_cpl_data != cpl_data))
        fail("cpl_valid or cpl_data changed before the transfer");
      if (first_ready_after_reset < 0 && rst_core_n && xlt_req_ready)
        first_ready_after_reset = core_cycle;

      if (rsp_fire)
        take_response();
      if (cpl_fire)
        take_completion();
      if (cmd_fire)
        take_beat();
      if (req_fire)
        take_request();
      cpl_wait_edges = (cpl_valid && !cpl_ready && rst_core_n) ? cpl_wait_edges + 1 : 0;
    end

    drive_request(req_fire);
    drive_command(cmd_fire);

    // A budget of zero or more lets exactly that many responses out.
    if (rsp_fire && rsp_budget > 0)
      rsp_budget--;
    if (started) begin
      if (rsp_budget >= 0)
        xlt_rsp_ready <= rsp_budget > 0;
      else
        xlt_rsp_ready <= ready_draw(rsp_ready_pct, rsp_stall_per_10k, rsp_stall_left);
      cpl_ready <= ready_draw(cpl_ready_pct, cpl_stall_per_10k, cpl_stall_left);
    end
    generate_traffic();

    prev_rsp_valid = xlt_rsp_valid;
    prev_rsp_ready = xlt_rsp_ready;
    prev_rsp_payload = {xlt_rsp_tag, xlt_rsp_pa, xlt_rsp_perm, xlt_rsp_fault};
    prev_cpl_valid = cpl_valid;
    prev_cpl_ready = cpl_ready;
    prev_cpl_data = cpl_data;

    if (rst_core_n && !xlt_req_ready)
      req_ready_low++;
    if (core_cycle % 5000 == 0) begin
      $display("PROGRESS cycle %0d requests %0d responses %0d reads %0d syncs %0d outstanding %0d, xlt_req_ready low %0d cycles",
               core_cycle, requests_accepted, responses, reads_total, syncs_done, outstanding.size(), req_ready_low);
      req_ready_low = 0;
    end
    if (core_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, core_cycle));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // fabric clock side: memory model on the walk port

  function automatic void accept_read();
    fab_read_t r;
    bit        err;
    r.addr = walk_req_addr;
    r.id = walk_req_id;
    if (fab_id_busy[r.id])
      fail($sformatf("walk read id %0d issued while its earlier read is outstanding", r.id));
    r.data = model.read({r.addr, 3'b000}, err);
    r.err = err;
    r.due = fab_cycle + $urandom_range(fab_delay_min, fab_delay_max);
    fab_pending.push_back(r);
    fab_id_busy[r.id] = 1'b1;
    if (trace_walk)
      $display("TRACE %0d %0.3f ns read id %0d addr %h data %h%s%s", core_cycle, $realtime, r.id, {r.addr, 3'b000}, r.data,
               r.err ? " err" : "", fab_hold.exists(r.addr) ? " held" : "");
    reads_total++;
    if (reads_of.exists(r.addr))
      reads_of[r.addr]++;
    else
      reads_of[r.addr] = 1;
  endfunction

  function automatic void choose_answer();
    int ready_idx[$];
    int pick;
    foreach (fab_pending[i])
      if (fab_pending[i].due <= fab_cycle && !fab_hold.exists(fab_pending[i].addr))
        ready_idx.push_back(i);
    if (ready_idx.size() == 0) begin
      rsp_valid_q <= 1'b0;
      return;
    end
    pick = ready_idx[$urandom_range(0, ready_idx.size() - 1)];
    fab_now = fab_pending[pick];
    fab_pending.delete(pick);
    fab_presenting = 1'b1;
    rsp_valid_q <= 1'b1;
    walk_rsp_id <= fab_now.id;
    walk_rsp_err <= fab_now.err;
    walk_rsp_data <= fab_now.err ? {$urandom(), $urandom()} : fab_now.data;
  endfunction

  always @(posedge clk_fab) begin
    bit req_fire;
    bit rsp_fire;

    fab_cycle++;
    last_fab_edge = $realtime;
    if (!rst_fab_n) begin
      fab_low_edges++;
      fab_high_edges = 0;
    end else begin
      fab_high_edges++;
      fab_low_edges = 0;
    end
    req_fire = walk_req_valid && walk_req_ready;
    rsp_fire = walk_rsp_valid && walk_rsp_ready;

    if (started) begin
      if (req_fire && fab_blocked())
        fail($sformatf("walk_req transfer while the fabric side is in reset (edge %0d after rst_fab_n %s)",
                       fab_low_edges > 0 ? fab_low_edges : fab_high_edges, fab_low_edges > 0 ? "fell" : "rose"));
      if (req_fire && fab_low_edges == 3)
        note_late("walk_req", 3);
      if (rsp_fire && fab_blocked())
        fail("walk_rsp transfer while the fabric side is in reset");
      if (rst_fab_n && fab_high_edges > 4 && rst_core_n && core_high_edges > 500 &&
          prev_wreq_valid && !prev_wreq_ready &&
          (!walk_req_valid || prev_wreq_payload != {walk_req_addr, walk_req_id}))
        fail("walk_req_valid or its payload changed before the transfer");
    end

    if (!rst_fab_n) begin
      // Reads taken in reset are dropped, since the fabric answers none accepted prior the release.
      if (req_fire)
        reads_in_reset++;
      fab_pending.delete();
      foreach (fab_id_busy[i])
        fab_id_busy[i] = 1'b0;
      fab_presenting = 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      if (rsp_fire) begin
        if (trace_walk)
          $display("TRACE %0d answer id %0d addr %h", core_cycle, fab_now.id, {fab_now.addr, 3'b000});
        fab_id_busy[fab_now.id] = 1'b0;
        fab_presenting = 1'b0;
        fab_answers++;
        last_answer_core_cycle = core_cycle;
        if (answers_of.exists(fab_now.addr))
          answers_of[fab_now.addr]++;
        else
          answers_of[fab_now.addr] = 1;
      end
      if (req_fire)
        accept_read();
      if (!fab_presenting)
        choose_answer();
    end

    if (started)
      walk_ready_q <= ready_draw(walk_ready_pct, walk_stall_per_10k, walk_stall_left);

    prev_wreq_valid = walk_req_valid;
    prev_wreq_ready = walk_req_ready;
    prev_wreq_payload = {walk_req_addr, walk_req_id};
  end

  always @(rst_fab_n or rst_core_n)
    if (trace_walk)
      $display("TRACE %0d %0.3f ns rst_core_n %b rst_fab_n %b", core_cycle, $realtime, rst_core_n, rst_fab_n);

  // ---------------------------------------------------------------------------
  // clocks

  initial begin
    #0.25;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.61;
    forever #(fab_period / 2.0) clk_fab = ~clk_fab;
  end

  // ---------------------------------------------------------------------------
  // test helpers

  class vm_env;
    int         entry;
    bit [15:0]  vmid;
    bit [47:12] root;
  endclass

  class ctx_env;
    vm_env      vm;
    int         entry;
    bit [15:0]  asid;
    bit [47:12] root;
  endclass

  vm_env  vms[$];
  ctx_env ctxs[$];

  function automatic vm_env make_vm(int entry, bit [15:0] vmid);
    vm_env     v;
    bit [47:0] root;
    v = new;
    v.entry = entry;
    v.vmid = vmid;
    root = model.alloc_s2_table();
    v.root = root[47:12];
    vms.push_back(v);
    return v;
  endfunction

  function automatic ctx_env make_ctx(vm_env vm, int entry, bit [15:0] asid);
    ctx_env    c;
    bit [47:0] root;
    c = new;
    c.vm = vm;
    c.entry = entry;
    c.asid = asid;
    root = model.alloc_table_ipa(vm.root);
    c.root = root[47:12];
    ctxs.push_back(c);
    return c;
  endfunction

  function automatic bit [2:0] any_perm();
    return 3'($urandom_range(1, 7));
  endfunction

  // map one VA page through fresh 4 KiB pages of both stages
  function automatic bit [47:0] map_page(ctx_env c, bit [47:0] va, bit [2:0] perm1, bit [2:0] perm2, bit global);
    bit [47:0] ipa;
    ipa = model.alloc_ipa(3);
    model.map_s2(c.vm.root, ipa, model.random_pa(3), 3, perm2);
    model.map_s1(c.vm.root, c.root, va, ipa, 3, perm1, global);
    return ipa;
  endfunction

  function automatic void map_s1(ctx_env c, bit [47:0] va, int level, bit [47:0] ipa, bit [2:0] perm, bit global);
    model.map_s1(c.vm.root, c.root, va, ipa, level, perm, global);
  endfunction

  function automatic void map_s2(vm_env v, bit [47:0] ipa, int level, bit [47:0] pa, bit [2:0] perm);
    model.map_s2(v.root, ipa, pa, level, perm);
  endfunction

  function automatic bit [47:0] s1_desc(ctx_env c, bit [47:0] va, int level);
    return model.s1_desc_pa(c.vm.root, c.root, va, level);
  endfunction

  function automatic bit [47:0] s2_desc(vm_env v, bit [47:0] ipa, int level);
    return model.s2_desc_pa(v.root, ipa, level);
  endfunction

  // change a descriptor under traffic
  function automatic void set_desc(bit [47:0] pa, bit [63:0] desc);
    model.write(pa, desc);
    model.refresh();
  endfunction

  function automatic page_ref page_of(ctx_env c, bit [47:0] va);
    page_ref p;
    p = new;
    p.vmid = c.vm.vmid;
    p.asid = c.asid;
    p.va = va;
    return p;
  endfunction

  function automatic longint ask(ctx_env c, bit [47:0] va);
    return request(c.vm.vmid, c.asid, va);
  endfunction

  function automatic void track(ctx_env c, bit [47:0] va);
    model.track(c.vm.vmid, c.asid, va);
  endfunction

  task automatic wait_core(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_fab(int n);
    repeat (n) @(posedge clk_fab);
  endtask

  task automatic wait_answer(longint serial, int limit, string what);
    int n;
    n = 0;
    while (!answers.exists(serial)) begin
      @(posedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: no response within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic ask_wait(ctx_env c, bit [47:0] va, string what, output answer_t a);
    longint serial;
    serial = ask(c, va);
    wait_answer(serial, 4000, what);
    if (answers.exists(serial))
      a = answers[serial];
    else
      a = '{fault: -1, pa: 0, perm: 0};
  endtask

  function automatic bit core_idle();
    return req_queue.size() == 0 && !xlt_req_valid && outstanding.size() == 0 && cmd_queue.size() == 0 &&
           !cmd_valid && expected_cpl.size() == 0;
  endfunction

  task automatic wait_idle(int limit, string what);
    int n;
    n = 0;
    while (!core_idle()) begin
      @(posedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: not idle after %0d cycles (%0d requests queued, %0d outstanding, %0d beats queued, %0d completions due)",
                       what, limit, req_queue.size(), outstanding.size(), cmd_queue.size(), expected_cpl.size()));
        if (outstanding.size() > 0)
          foreach (outstanding[t]) begin
            $display("  outstanding tag %02h vmid %04h asid %04h va %h accepted %0d", t, outstanding[t].vmid,
                     outstanding[t].asid, outstanding[t].va, outstanding[t].accepted);
            break;
          end
        return;
      end
    end
  endtask

  task automatic wait_sync(bit [23:0] token, int limit, string what);
    int n;
    n = 0;
    while (!sync_done_cycle.exists(token)) begin
      @(posedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: SYNC %06h not complete after %0d cycles", what, token, limit));
        return;
      end
    end
  endtask

  task automatic wait_packet(int id, int limit, string what);
    int n;
    n = 0;
    while (!packet_done_cycle.exists(id)) begin
      @(posedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: packet not accepted after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  function automatic int reads_at(bit [47:0] pa);
    return reads_of.exists(pa[47:3]) ? reads_of[pa[47:3]] : 0;
  endfunction

  function automatic int answers_at(bit [47:0] pa);
    return answers_of.exists(pa[47:3]) ? answers_of[pa[47:3]] : 0;
  endfunction

  task automatic wait_read(bit [47:0] pa, int prior, int limit, string what);
    int n;
    n = 0;
    while (reads_at(pa) <= prior) begin
      @(posedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: no read of %h within %0d cycles", what, pa, limit));
        return;
      end
    end
  endtask

  task automatic wait_fab_answer(bit [47:0] pa, int prior, int limit, string what);
    int n;
    n = 0;
    while (answers_at(pa) <= prior) begin
      @(posedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: no answer to the read of %h within %0d cycles", what, pa, limit));
        return;
      end
    end
  endtask

  function automatic void hold(bit [47:0] pa);
    fab_hold[pa[47:3]] = 1'b1;
  endfunction

  function automatic void release_hold(bit [47:0] pa);
    if (fab_hold.exists(pa[47:3]))
      fab_hold.delete(pa[47:3]);
  endfunction

  function automatic void release_all();
    fab_hold.delete();
  endfunction

  // wait for both command and request ports after a core reset
  task automatic wait_ready(int limit, string what);
    int n;
    n = 0;
    while (!(xlt_req_ready && cmd_ready)) begin
      @(posedge clk_core);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: xlt_req_ready and cmd_ready not both high %0d cycles after reset", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic configure(string what);
    bit [23:0] token;
    foreach (vms[i])
      void'(vm_set(vms[i].entry, 1'b1, vms[i].vmid, vms[i].root));
    foreach (ctxs[i])
      void'(ctx_set(ctxs[i].entry, 1'b1, ctxs[i].vm.vmid, ctxs[i].asid, ctxs[i].root));
    foreach (vms[i])
      void'(inv_s2_vm(vms[i].vmid));
    token = sync();
    wait_sync(token, 3000, what);
  endtask

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    wait_fab(20);
    #0.137;
    rst_fab_n = 1'b1;
    #0.291;
    rst_core_n = 1'b1;
    started = 1'b1;
    wait_ready(420, "power-on");
    $display("PHASE power-on reset released, ports ready at cycle %0d", core_cycle);
  endtask

  task automatic sync_and_wait(int limit, string what);
    bit [23:0] token;
    token = sync();
    wait_sync(token, limit, what);
  endtask

  // ---------------------------------------------------------------------------
  // workload: warm, all-hit window for the figures, then mixed traffic

  task automatic test_workload();
    vm_env     a;
    vm_env     b;
    ctx_env    a1;
    ctx_env    a2;
    ctx_env    b1;
    page_ref   working[$];
    page_ref   cold[$];
    bit [47:0] ipa;
    longint    reads_before;
    longint    window_end;
    real       rate;
    bit [23:0] mixed_tokens[$];
    int        syncs_left;

    a = make_vm(0, 16'h0A11);
    b = make_vm(1, 16'h0B22);
    a1 = make_ctx(a, 0, 16'h0001);
    a2 = make_ctx(a, 1, 16'h0002);
    b1 = make_ctx(b, 2, 16'h0001);

    // 4 KiB pages in both stages, one a set
    for (int n = 0; n < 192; n++) begin
      void'(map_page(a1, 48'h0000_1000_0000 + 48'(n) * 48'h1000, any_perm(), any_perm(), 0));
      working.push_back(page_of(a1, 48'h0000_1000_0000 + 48'(n) * 48'h1000));
    end

    // 2 MiB blocks in both stages
    ipa = model.alloc_ipa(2);
    map_s1(a2, 48'h0000_2000_0000, 2, ipa, 3'b111, 0);
    map_s2(a, ipa, 2, model.random_pa(2), 3'b110);
    for (int n = 128; n < 256; n++)
      working.push_back(page_of(a2, 48'h0000_2000_0000 + 48'(n) * 48'h1000));

    // 1 GiB blocks in both stages
    ipa = model.alloc_ipa(1);
    map_s1(b1, 48'h0000_4000_0000, 1, ipa, 3'b101, 0);
    map_s2(b, ipa, 1, model.random_pa(1), 3'b111);
    for (int n = 0; n < 64; n++)
      working.push_back(page_of(b1, 48'h0000_4000_0000 + 48'(n) * 48'h10_4000));

    // pages for misses in the mixed phase
    for (int n = 0; n < 384; n++) begin
      void'(map_page(a1, 48'h0000_1100_0000 + 48'(n) * 48'h1000, any_perm(), 3'b111, n % 5 == 0));
      cold.push_back(page_of(a1, 48'h0000_1100_0000 + 48'(n) * 48'h1000));
    end

    power_on();
    configure("workload configuration");

    $display("PHASE warm %0d pages", working.size());
    foreach (working[i])
      void'(request(working[i].vmid, working[i].asid, working[i].va));
    wait_idle(20000, "warm");
    reads_before = reads_total;
    foreach (working[i])
      void'(request(working[i].vmid, working[i].asid, working[i].va));
    wait_idle(4000, "warm check");
    $display("PHASE warm done at cycle %0d, %0d reads on the second pass", core_cycle, reads_total - reads_before);

    // all-hit window
    traffic_pool = working;
    traffic_pct = 100;
    reads_before = reads_total;
    wait_core(40);
    window_start = core_cycle;
    window_responses = 0;
    window_latency_max = 0;
    window_open = 1'b1;
    wait_core(2500);
    window_open = 1'b0;
    window_end = core_cycle;
    traffic_pct = 0;
    wait_idle(2000, "hit window");
    rate = real'(window_responses) / real'(window_end - window_start);
    $display("PHASE all-hit window cycles %0d to %0d: %0d responses, %0d fabric reads", window_start, window_end,
             window_responses, reads_total - reads_before);
    if (reads_total != reads_before)
      $display("NOTE the all-hit window saw fabric reads, so not every request hit");
    $display("FIGURE hits_per_cycle %0.4f", rate);
    $display("FIGURE hit_latency_max %0d", window_latency_max);

    // mixed hits and misses with light back-pressure and invalidations
    $display("PHASE mixed traffic");
    traffic_pool = working;
    foreach (cold[i])
      traffic_pool.push_back(cold[i]);
    traffic_pct = 90;
    rsp_ready_pct = 90;
    for (int k = 0; k < 6; k++) begin
      wait_core(500);
      void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, cold[$urandom_range(0, cold.size() - 1)].va));
      void'(inv_s2(b.vmid, ipa + 48'($urandom_range(0, 255)) * 48'h1000));
      mixed_tokens.push_back(sync());
    end
    traffic_pct = 0;
    rsp_ready_pct = 100;

    // Allow each SYNC still due two sweeps within the bound, its INV_S1's and its INV_S2's.
    syncs_left = 0;
    foreach (mixed_tokens[k])
      if (!sync_done_cycle.exists(mixed_tokens[k]))
        syncs_left++;
    $display("PHASE mixed traffic ends with %0d SYNCs due", syncs_left);
    wait_idle(2 * SYNC_BOUND * syncs_left + 1000, "mixed traffic");
    $display("FIGURE cycles %0d", core_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // misses: leaf sizes, walk caches, merged misses, faults not cached

  task automatic test_miss();
    vm_env     a;
    ctx_env    a1;
    answer_t   got;
    int        e;
    int        levels[3] = '{3, 2, 1};
    bit [47:0] va_r6;
    bit [47:0] held[$];
    bit [47:0] q_desc;
    bit [47:0] q_s2;
    longint    serials[$];
    int        busy;
    bit [47:0] fva;
    bit [47:0] fdesc;
    bit [47:0] fipa;
    int        fault_reads;

    a = make_vm(0, 16'h0A11);
    a1 = make_ctx(a, 0, 16'h0003);
    fab_delay_min = 1;
    fab_delay_max = 30;
    power_on();
    configure("miss configuration");

    // every pair of leaf sizes, each from a fresh 512 GiB region
    foreach (levels[i])
      foreach (levels[j]) begin
        int        l1;
        int        l2;
        int        s1_shift;
        int        s2_shift;
        bit [47:0] va_base;
        bit [47:0] ipa_base;
        bit [47:0] ipa;
        bit [47:0] offsets[$];
        string     name;
        l1 = levels[i];
        l2 = levels[j];
        s1_shift = level_shift(l1);
        s2_shift = level_shift(l2);
        name = $sformatf("leaf s1 %s s2 %s", l1 == 3 ? "4K" : l1 == 2 ? "2M" : "1G",
                         l2 == 3 ? "4K" : l2 == 2 ? "2M" : "1G");
        e = errors;
        va_base = (48'(i * 3 + j + 1) << 39) | (48'($urandom_range(0, 511)) << 30);
        va_base = va_base >> s1_shift << s1_shift;
        ipa_base = model.alloc_ipa(l1 < l2 ? l1 : l2);
        ipa = ipa_base;
        if (s2_shift > s1_shift)
          ipa = ipa_base + (48'($urandom_range(0, (1 << (s2_shift - s1_shift)) - 1)) << s1_shift);

        // pages in_map the leaf, in different sets
        offsets.push_back(48'h0);
        if (l1 < 3) begin
          offsets.push_back(48'h1000);
          offsets.push_back(48'h2000);
          offsets.push_back(48'h7_3000);
          offsets.push_back(((48'h1 << s1_shift) - 48'h1000));
        end
        map_s1(a1, va_base, l1, ipa, any_perm(), 0);
        if (s2_shift >= s1_shift)
          map_s2(a, ipa, l2, model.random_pa(l2), any_perm());
        else
          foreach (offsets[k])
            map_s2(a, ipa + offsets[k], l2, model.random_pa(l2), any_perm());
        if (l1 == 3)
          for (int k = 1; k < 4; k++) begin
            void'(map_page(a1, va_base + 48'(k) * 48'h1000, any_perm(), any_perm(), 0));
            offsets.push_back(48'(k) * 48'h1000);
          end

        // first page walks alone, the rest meet the walk caches
        ask_wait(a1, va_base, name, got);
        foreach (offsets[k])
          void'(ask(a1, va_base + offsets[k]));
        wait_idle(4000, name);
        case_result(name, e);
      end

    // R6: every walk busy, then a burst to one new page
    e = errors;
    va_r6 = 48'h0000_5000_0000;
    for (int k = 0; k < 17; k++)
      void'(map_page(a1, va_r6 + 48'(k) * 48'h1000, 3'b111, 3'b111, 0));
    ask_wait(a1, va_r6 + 48'(16) * 48'h1000, "R6 warm", got);
    q_desc = s1_desc(a1, va_r6 + 48'(15) * 48'h1000, 3);
    for (int k = 0; k < 12; k++) begin
      held.push_back(s1_desc(a1, va_r6 + 48'(k) * 48'h1000, 3));
      hold(held[k]);
      void'(ask(a1, va_r6 + 48'(k) * 48'h1000));
    end
    wait_core(300);
    busy = 0;
    foreach (held[k])
      if (reads_at(held[k]) > 0)
        busy++;
    for (int k = 0; k < 8; k++)
      void'(ask(a1, va_r6 + 48'(15) * 48'h1000));
    wait_core(200);
    $display("PHASE R6: %0d walks held on their leaf reads, %0d reads of the new page before release", busy,
             reads_at(q_desc));
    release_all();
    wait_idle(6000, "R6");
    if (reads_at(q_desc) != 1)
      fail($sformatf("R6: %0d read sequences for one page missed by 8 requests, expected 1", reads_at(q_desc)));
    case_result($sformatf("R6 burst to one page with %0d walks busy, one read sequence", busy), e);

    // a new page in each miss queue entry in turn, with up to three walks held on their leaf reads
    for (int used = 0; used < 13; used++) begin
      bit [47:0] base;
      bit [47:0] busy_va[3];
      bit [47:0] busy_leaf[3];
      int        prior[3];
      bit [47:0] new_va;
      bit [47:0] new_leaf;
      e = errors;
      base = 48'h0000_5200_0000 + 48'(used) * 48'h20_0000;
      for (int k = 0; k < 3; k++) begin
        busy_va[k] = base + 48'(k) * 48'h1000;
        void'(map_page(a1, busy_va[k], 3'b111, 3'b111, 0));
        busy_leaf[k] = s1_desc(a1, busy_va[k], 3);
        prior[k] = reads_at(busy_leaf[k]);
        hold(busy_leaf[k]);
      end
      new_va = base + 48'h8000;
      void'(map_page(a1, new_va, 3'b101, 3'b111, 0));
      new_leaf = s1_desc(a1, new_va, 3);

      // occupy the first entries, then miss on the new page
      for (int n = 0; n < used; n++)
        void'(ask(a1, busy_va[n % 3]));
      for (int k = 0; k < 3 && k < used; k++)
        wait_read(busy_leaf[k], prior[k], 3000, "case_start_entry");
      wait_core(40);
      void'(ask(a1, new_va));
      wait_core(200);
      release_all();
      wait_idle(4000, "case_start_entry");
      if (reads_at(new_leaf) != 1)
        fail($sformatf("case_start_entry: %0d reads of the leaf of a page missed once behind %0d waiting misses, expected 1",
                       reads_at(new_leaf), used));
      case_result($sformatf("case_start_entry, a new page missed behind %0d waiting misses walks once", used), e);
    end

    // misses to one page, walks free
    e = errors;
    void'(map_page(a1, va_r6 + 48'h40_0000, 3'b101, 3'b111, 0));
    q_desc = s1_desc(a1, va_r6 + 48'h40_0000, 3);
    for (int k = 0; k < 8; k++)
      void'(ask(a1, va_r6 + 48'h40_0000));
    wait_idle(4000, "miss merge");
    if (reads_at(q_desc) != 1)
      fail($sformatf("miss merge: %0d reads of the leaf for one page, expected 1", reads_at(q_desc)));
    case_result("miss merge, 8 requests to one page", e);

    // faults are not cached
    e = errors;
    fva = 48'h0000_5080_0000;
    fipa = map_page(a1, fva, 3'b111, 3'b111, 0);
    fdesc = s1_desc(a1, fva, 3);
    set_desc(fdesc, 64'h0);
    fault_reads = reads_at(fdesc);
    ask_wait(a1, fva, "stage-1 fault", got);
    ask_wait(a1, fva, "stage-1 fault again", got);
    if (reads_at(fdesc) - fault_reads < 2)
      fail("a stage-1 fault was answered again without a walk");
    set_desc(fdesc, leaf_desc(fipa, 3, 3'b110, 0));
    ask_wait(a1, fva, "after fixing the stage-1 fault", got);
    if (got.fault != FAULT_NONE)
      fail($sformatf("stage-1 fault returned again after the descriptor was made valid (%s)", answer_text(got)));
    fdesc = s2_desc(a, fipa, 3);
    set_desc(fdesc, 64'h0);
    void'(inv_s2(a.vmid, fipa));
    sync_and_wait(3000, "fault setup");
    fault_reads = reads_at(fdesc);
    ask_wait(a1, fva, "stage-2 fault", got);
    ask_wait(a1, fva, "stage-2 fault again", got);
    if (reads_at(fdesc) - fault_reads < 2)
      fail("a stage-2 fault was answered again without a walk");
    set_desc(fdesc, leaf_desc(model.random_pa(3), 3, 3'b111, 0));
    ask_wait(a1, fva, "after fixing the stage-2 fault", got);
    if (got.fault != FAULT_NONE)
      fail($sformatf("stage-2 fault returned again after the descriptor was made valid (%s)", answer_text(got)));
    case_result("faults not cached", e);
  endtask

  // ---------------------------------------------------------------------------
  // stage-1 invalidation

  task automatic test_inv_s1();
    vm_env     a;
    ctx_env    a1;
    ctx_env    a2;
    answer_t   got;
    int        e;
    bit [47:0] base;
    bit [47:0] v[8];
    bit [47:0] g[4];
    bit [47:0] global_ipa[4];
    ctx_env    a3;

    a = make_vm(0, 16'h0A11);
    a1 = make_ctx(a, 0, 16'h0001);
    a2 = make_ctx(a, 1, 16'h0002);
    a3 = make_ctx(a, 2, 16'h0003);
    base = 48'h0000_6000_0000;
    for (int k = 0; k < 8; k++) begin
      v[k] = base + 48'(k) * 48'h1000;
      void'(map_page(a1, v[k], any_perm(), 3'b111, 0));
      void'(map_page(a2, v[k], any_perm(), 3'b111, 0));
    end
    for (int k = 0; k < 4; k++) begin
      g[k] = base + 48'h10_0000 + 48'(k) * 48'h1000;
      global_ipa[k] = map_page(a1, g[k], 3'b101, 3'b111, 1);
      map_s1(a2, g[k], 3, global_ipa[k], 3'b101, 1);
    end
    power_on();
    configure("inv_s1 configuration");

    // one page invalidated, the other translation of its set still hits
    begin
      bit [47:0] va_a;
      bit [47:0] va_b;
      longint    serial;
      e = errors;
      va_a = 48'h0000_6A0A_5000;
      va_b = va_a + 48'h10_0000;
      void'(map_page(a1, va_a, 3'b111, 3'b111, 0));
      void'(map_page(a1, va_b, 3'b110, 3'b111, 0));
      ask_wait(a1, va_a, "case_inv_keeps_set", got);
      ask_wait(a1, va_b, "case_inv_keeps_set", got);
      void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, va_b));
      sync_and_wait(4000, "case_inv_keeps_set");
      wait_core(10);
      serial = ask(a1, va_a);
      wait_answer(serial, 2000, "case_inv_keeps_set");
      if (latency_of.exists(serial) && latency_of[serial] != 4)
        fail($sformatf("case_inv_keeps_set: INV_S1 of %h also removed %h of the same set (latency %0d, a hit takes 4)",
                       va_b, va_a, latency_of[serial]));
      ask_wait(a1, va_b, "case_inv_keeps_set", got);
      case_result("case_inv_keeps_set, INV_S1 of one page keeps the other translation of its set", e);
    end

    // walk-cache entries of one level never serve another level
    begin
      bit [47:0] va_v;
      bit [47:0] va_w;
      e = errors;
      va_v = 48'h0000_0000_1000;
      va_w = 48'h0000_8000_3000;
      void'(map_page(a3, va_v, 3'b111, 3'b111, 0));
      void'(map_page(a3, va_v + 48'h5000, 3'b101, 3'b111, 0));
      void'(map_page(a3, va_w, 3'b011, 3'b111, 0));
      ask_wait(a3, va_v, "case_walk_cache_levels", got);
      void'(inv_s1(a.vmid, a3.asid, 1'b0, 1'b0, va_w));
      sync_and_wait(4000, "case_walk_cache_levels");
      ask_wait(a3, va_v + 48'h5000, "case_walk_cache_levels", got);
      ask_wait(a3, va_w, "case_walk_cache_levels", got);
      ask_wait(a3, va_v, "case_walk_cache_levels", got);
      case_result("case_walk_cache_levels, walks at the base of VA region 0 after a partial INV_S1", e);
    end

    // every form
    for (int form = 0; form < 4; form++) begin
      string name;
      e = errors;
      foreach (v[k]) begin
        void'(ask(a1, v[k]));
        void'(ask(a2, v[k]));
      end
      foreach (g[k]) begin
        void'(ask(a1, g[k]));
        void'(ask(a2, g[k]));
      end
      wait_idle(6000, "inv_s1 fill");
      case (form)
        0: begin
          bit [47:0] ipa;
          name = "INV_S1 one ASID one VA";
          ipa = model.alloc_ipa(3);
          map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
          set_desc(s1_desc(a1, v[0], 3), leaf_desc(ipa, 3, 3'b111, 0));
          void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, v[0]));
        end
        1: begin
          name = "INV_S1 one ASID all VAs";
          for (int k = 2; k < 4; k++) begin
            bit [47:0] ipa;
            ipa = model.alloc_ipa(3);
            map_s2(a, ipa, 3, model.random_pa(3), 3'b011);
            set_desc(s1_desc(a2, v[k], 3), leaf_desc(ipa, 3, 3'b111, 0));
          end
          void'(inv_s1(a.vmid, a2.asid, 1'b0, 1'b1, 48'h0));
        end
        2: begin
          bit [47:0] ipa;
          name = "INV_S1 all ASIDs one VA";
          ipa = model.alloc_ipa(3);
          map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
          set_desc(s1_desc(a1, g[0], 3), leaf_desc(ipa, 3, 3'b100, 1));
          set_desc(s1_desc(a2, g[0], 3), leaf_desc(ipa, 3, 3'b100, 1));
          set_desc(s1_desc(a2, v[1], 3), 64'h0);
          set_desc(s1_desc(a1, v[1], 3), 64'h0);
          void'(inv_s1(a.vmid, 16'h0, 1'b1, 1'b0, g[0]));
          void'(inv_s1(a.vmid, 16'h0, 1'b1, 1'b0, v[1]));
        end
        default: begin
          bit [47:0] ipa;
          name = "INV_S1 all ASIDs all VAs";
          ipa = model.alloc_ipa(3);
          map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
          set_desc(s1_desc(a1, v[4], 3), leaf_desc(ipa, 3, 3'b011, 0));
          set_desc(s1_desc(a2, v[5], 3), leaf_desc(ipa, 3, 3'b110, 0));
          set_desc(s1_desc(a1, g[1], 3), leaf_desc(ipa, 3, 3'b001, 1));
          set_desc(s1_desc(a2, g[1], 3), leaf_desc(ipa, 3, 3'b001, 1));
          void'(inv_s1(a.vmid, 16'h0, 1'b1, 1'b1, 48'h0));
        end
      endcase
      sync_and_wait(4000, name);
      foreach (v[k]) begin
        void'(ask(a1, v[k]));
        void'(ask(a2, v[k]));
      end
      foreach (g[k]) begin
        void'(ask(a1, g[k]));
        void'(ask(a2, g[k]));
      end
      wait_idle(6000, name);
      case_result(name, e);
    end

    // R2: invalidation while a walk waits on each stage-1 level
    for (int level = 0; level < 4; level++) begin
      bit [47:0] va;
      bit [47:0] desc;
      bit [47:0] ipa_new;
      bit [23:0] token;
      longint    serial;
      int        prior;
      e = errors;
      va = (48'(level + 8) << 39) | 48'h0012_3456_7000;
      void'(map_page(a1, va, 3'b111, 3'b111, 0));
      track(a1, va);
      desc = s1_desc(a1, va, level);
      prior = reads_at(desc);
      hold(desc);
      serial = ask(a1, va);
      wait_read(desc, prior, 2000, $sformatf("R2 level %0d", level));
      ipa_new = model.alloc_ipa(3);
      map_s2(a, ipa_new, 3, model.random_pa(3), 3'b111);
      if (level == 3)
        set_desc(desc, leaf_desc(ipa_new, 3, 3'b011, 0));
      else
        set_desc(desc, model.s1_fresh_chain(a.root, va, level, ipa_new, 3'b011));
      void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, va));
      token = sync();
      wait_core(30);
      release_hold(desc);
      wait_sync(token, 4000, "R2");
      wait_answer(serial, 4000, "R2 first request");
      ask_wait(a1, va, "R2 after SYNC", got);
      case_result($sformatf("R2 invalidation while a walk waits on stage-1 level %0d", level), e);
    end

    // R4: stage-1 blocks invalidated by base and by an inner address
    for (int size = 0; size < 2; size++) begin
      int        level;
      bit [47:0] block;
      bit [47:0] inner[2];
      bit [47:0] pages[$];
      string     size_name;
      level = size == 0 ? 2 : 1;
      size_name = size == 0 ? "2M" : "1G";
      block = (48'(12 + size) << 39);
      if (size == 0) begin
        pages = '{block + 48'h1000, block + 48'h2000, block + 48'h5000, block + 48'h1F_F000};
        inner = '{block, block + 48'h0A_B000};
      end else begin
        pages = '{block + 48'h1000, block + 48'h20_2000, block + 48'h3FFF_F000, block + 48'h1234_5000};
        inner = '{block, block + 48'h0ABC_D000};
      end
      begin
        bit [47:0] ipa;
        ipa = model.alloc_ipa(level);
        map_s2(a, ipa, level, model.random_pa(level), 3'b111);
        map_s1(a1, block, level, ipa, 3'b111, 0);
      end
      foreach (pages[k])
        track(a1, pages[k]);
      for (int by = 0; by < 2; by++) begin
        bit [47:0] ipa;
        e = errors;
        foreach (pages[k])
          void'(ask(a1, pages[k]));
        wait_idle(4000, "R4 fill");
        ipa = model.alloc_ipa(level);
        map_s2(a, ipa, level, model.random_pa(level), 3'b101);
        set_desc(s1_desc(a1, block, level), leaf_desc(ipa, level, 3'b111, 0));
        void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, inner[by]));
        sync_and_wait(4000, "R4");
        foreach (pages[k])
          void'(ask(a1, pages[k]));
        wait_idle(4000, "R4 check");
        case_result($sformatf("R4 stage-1 %s block invalidated by %s", size_name,
                              by == 0 ? "its base VA" : "an inner VA"), e);
      end
    end

    // a 2 MiB stage-1 block over 4 KiB stage-2 pages
    begin
      bit [47:0] block;
      bit [47:0] ipa;
      bit [47:0] offsets[5];
      e = errors;
      block = 48'h7000_0000_0000;
      offsets = '{48'h1000, 48'h2000, 48'h3000, 48'h80_000, 48'h1F_F000};
      ipa = model.alloc_ipa(2);
      foreach (offsets[k])
        map_s2(a, ipa + offsets[k], 3, model.random_pa(3), 3'b111);
      map_s1(a1, block, 2, ipa, 3'b111, 0);
      foreach (offsets[k]) begin
        track(a1, block + offsets[k]);
        void'(ask(a1, block + offsets[k]));
      end
      wait_idle(4000, "case_s1_block_s2_pages fill");
      ipa = model.alloc_ipa(2);
      foreach (offsets[k])
        map_s2(a, ipa + offsets[k], 3, model.random_pa(3), 3'b110);
      set_desc(s1_desc(a1, block, 2), leaf_desc(ipa, 2, 3'b111, 0));
      void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, block));
      sync_and_wait(4000, "case_s1_block_s2_pages");
      foreach (offsets[k])
        void'(ask(a1, block + offsets[k]));
      wait_idle(4000, "case_s1_block_s2_pages check");
      case_result("case_s1_block_s2_pages", e);
    end
  endtask

  // ---------------------------------------------------------------------------
  // stage-2 invalidation

  // one walk whose last read is held, a stage-2 change, and INV_S2 at an offset from that read's answer
  task automatic race_inv_s2(string name, vm_env v, ctx_env c, bit [47:0] va, bit [47:0] held, bit [47:0] s2_leaf,
                             int s2_level, bit [47:0] inv_ipa, int offset);
    longint    serial;
    bit [23:0] token;
    int        prior;
    int        e;
    int        pkt;
    answer_t   got;
    e = errors;
    track(c, va);
    prior = reads_at(held);
    hold(held);
    serial = ask(c, va);
    wait_read(held, prior, 2000, name);
    set_desc(s2_leaf, leaf_desc(model.random_pa(s2_level), s2_level, 3'($urandom_range(4, 7)), 0));
    if (offset >= 0) begin
      prior = answers_at(held);
      release_hold(held);
      wait_fab_answer(held, prior, 2000, name);
      wait_core(offset);
      pkt = inv_s2(v.vmid, inv_ipa);
      token = sync();
    end else begin
      pkt = inv_s2(v.vmid, inv_ipa);
      token = sync();
      wait_packet(pkt, 2000, name);
      wait_core(-offset);
      release_hold(held);
    end
    wait_sync(token, 6000, name);
    wait_answer(serial, 4000, name);
    ask_wait(c, va, name, got);
    case_result(name, e);
  endtask

  // walks that every walk context runs before the case_walk_records walk
  localparam int WALKS = 6;

  // Restart the core from its power-on state and write the tables again. The reset empties the caches, so no
  // INV_S2_VM is needed, and each one would hold the command port for a sweep of every set.
  task automatic restart_core(string what);
    clear_of_edges();
    rst_core_n = 1'b0;
    wait_fab(20);
    clear_of_edges();
    rst_core_n = 1'b1;
    wait_ready(420, what);
    foreach (vms[i])
      void'(vm_set(vms[i].entry, 1'b1, vms[i].vmid, vms[i].root));
    foreach (ctxs[i])
      void'(ctx_set(ctxs[i].entry, 1'b1, ctxs[i].vm.vmid, ctxs[i].asid, ctxs[i].root));
    sync_and_wait(3000, what);
  endtask

  function automatic int read_id_at(bit [47:0] pa);
    foreach (fab_pending[i])
      if (fab_pending[i].addr == pa[47:3])
        return fab_pending[i].id;
    return -1;
  endfunction

  // WALKS misses held on their last reads until all are read, so that every walk context takes one
  task automatic walk_round(ctx_env c, bit [47:0] vas[$], bit [47:0] leaves[$], int first, string what);
    int prior[WALKS];
    for (int k = 0; k < WALKS; k++) begin
      prior[k] = reads_at(leaves[first + k]);
      hold(leaves[first + k]);
      void'(ask(c, vas[first + k]));
    end
    for (int k = 0; k < WALKS; k++)
      wait_read(leaves[first + k], prior[k], 3000, what);
    for (int k = 0; k < WALKS; k++)
      release_hold(leaves[first + k]);
    wait_idle(4000, what);
  endtask

  // After a core reset, 0 to 10 rounds of WALKS full walks, then a walk held on its stage-2 leaf read across a
  // change of that leaf, INV_S2 of the final IPA and a SYNC.
  task automatic walk_records(vm_env v, ctx_env c);
    int        levels[3] = '{3, 2, 1};
    bit [47:0] round_va[$];
    bit [47:0] round_leaf[$];
    bit [47:0] target_va[3];
    bit [47:0] target_ipa[3];
    bit [47:0] target_leaf[3];

    // one 512 GiB region a page, so that no stage-1 walk entry shortens a walk
    for (int k = 0; k < 10 * WALKS; k++) begin
      bit [47:0] va;
      bit [47:0] ipa;
      va = (48'(64 + k) << 39) | 48'h0000_0040_2000;
      ipa = map_page(c, va, 3'b111, 3'b111, 0);
      round_va.push_back(va);
      round_leaf.push_back(s2_desc(v, ipa, 3));
    end
    foreach (levels[i]) begin
      bit [47:0] map_ipa;
      int        level;
      level = levels[i];
      map_ipa = model.alloc_ipa(level);
      target_ipa[i] = map_ipa + (level == 3 ? 48'h0 : level == 2 ? 48'h5_6000 : 48'h1234_5000);
      map_s2(v, map_ipa, level, model.random_pa(level), 3'b111);
      target_va[i] = (48'(200 + i) << 39) | 48'h0000_0567_8000;
      map_s1(c, target_va[i], 3, target_ipa[i], 3'b111, 0);
      target_leaf[i] = s2_desc(v, map_ipa, level);
      track(c, target_va[i]);
    end

    // answer reads quickly, since the rounds take most of the time
    fab_delay_max = 3;
    for (int rounds = 0; rounds <= 10; rounds++)
      foreach (levels[i]) begin
        string     name;
        longint    serial;
        bit [23:0] token;
        answer_t   got;
        int        level;
        int        prior;
        int        id;
        int        e;
        int        n;
        e = errors;
        level = levels[i];
        name = $sformatf("case_walk_records, %0d walks on every walk context, stage-2 %s leaf read held", rounds,
                         level == 3 ? "4K" : level == 2 ? "2M" : "1G");
        restart_core(name);
        for (int r = 0; r < rounds; r++)
          walk_round(c, round_va, round_leaf, r * WALKS, name);

        // hold the walk on its stage-2 leaf read
        prior = reads_at(target_leaf[i]);
        hold(target_leaf[i]);
        serial = ask(c, target_va[i]);
        wait_read(target_leaf[i], prior, 3000, name);
        id = read_id_at(target_leaf[i]);

        // change the leaf, invalidate the final IPA and sync
        set_desc(target_leaf[i], leaf_desc(model.random_pa(level), level, 3'b101, 0));
        void'(inv_s2(v.vmid, target_ipa[i]));
        token = sync();

        // Release the old data once the SYNC has completed, or after 600 cycles. The aborted walk cannot restart
        // before its read is answered, so the SYNC may wait for the release.
        n = 0;
        while (!sync_done_cycle.exists(token) && n < 600) begin
          @(posedge clk_core);
          n++;
        end
        release_hold(target_leaf[i]);
        wait_sync(token, 4000, name);
        wait_answer(serial, 4000, name);
        ask_wait(c, target_va[i], name, got);
        if (n < 600)
          case_result($sformatf("%s by walk %0d, SYNC done before the release", name, id), e);
        else
          case_result($sformatf("%s by walk %0d, SYNC waiting for the release", name, id), e);
      end
    fab_delay_max = 12;
  endtask

  // A walk held on its level-3 stage-1 read through a table IPA, which INV_S2 then moves to a new table. The walk
  // has used that IPA's translation, so it must restart and answer through the new table. Each table IPA sets one
  // bit of the bucket's IPA fold. The first six walks start with no other walk busy, the rest behind 1 to 5 walks
  // held on their own leaf reads.
  task automatic table_move(vm_env v, ctx_env c);
    for (int n = 0; n < 11; n++) begin
      int        others;
      int        fold_bit;
      bit [47:0] va;
      bit [47:0] table_ipa;
      bit [47:0] old_table;
      bit [47:0] new_table;
      bit [47:0] new_ipa;
      bit [47:0] held;
      bit [47:0] other_leaf[$];
      bit [23:0] token;
      longint    serial;
      answer_t   expected;
      int        prior;
      int        id;
      int        n_wait;
      int        e;
      string     name;
      e = errors;
      others = n < 6 ? 0 : n - 5;
      fold_bit = n < 6 ? n : others;
      name = $sformatf("case_table_move, INV_S2 of the level-3 table IPA with bucket fold bit %0d, %0d other walks busy",
                       fold_bit, others);

      // route the page's level-3 table through a table IPA of its own
      va = 48'h0000_7E00_0000 + 48'(n) * 48'h20_0000;
      void'(map_page(c, va, 3'b011, 3'b111, 0));
      old_table = s1_desc(c, va, 3) >> 12 << 12;
      table_ipa = (48'h1 << (21 + fold_bit)) | (48'(n + 1) << 12);
      map_s2(v, table_ipa, 3, old_table, 3'b110);
      set_desc(s1_desc(c, va, 2), table_desc(table_ipa));
      track(c, va);
      held = s1_desc(c, va, 3);

      // hold the other walks on their leaf reads
      for (int k = 0; k < others; k++) begin
        bit [47:0] other_va;
        other_va = 48'h0000_6F00_0000 + 48'(n) * 48'h20_0000 + 48'(k) * 48'h1000;
        void'(map_page(c, other_va, 3'b111, 3'b111, 0));
        other_leaf.push_back(s1_desc(c, other_va, 3));
        prior = reads_at(other_leaf[k]);
        hold(other_leaf[k]);
        void'(ask(c, other_va));
        wait_read(other_leaf[k], prior, 3000, name);
      end

      // hold the walk on its read of the old table
      prior = reads_at(held);
      hold(held);
      serial = ask(c, va);
      wait_read(held, prior, 3000, name);
      id = read_id_at(held);

      // move the table to a new page with another leaf, invalidate its IPA and sync
      new_ipa = model.alloc_ipa(3);
      map_s2(v, new_ipa, 3, model.random_pa(3), 3'b111);
      new_table = model.alloc_s2_table();
      model.write(new_table + desc_offset(va, 3), leaf_desc(new_ipa, 3, 3'b110, 0));
      set_desc(s2_desc(v, table_ipa, 3), leaf_desc(new_table, 3, 3'b110, 0));
      expected = model.translate(v.vmid, c.asid, va);
      void'(inv_s2(v.vmid, table_ipa));
      token = sync();

      // The aborted walk restarts only once its read is answered, so release the reads after the SYNC or 600 cycles.
      n_wait = 0;
      while (!sync_done_cycle.exists(token) && n_wait < 600) begin
        @(posedge clk_core);
        n_wait++;
      end
      release_all();
      wait_sync(token, 4000, name);
      wait_answer(serial, 4000, name);
      if (answers.exists(serial) && answers[serial] != expected)
        fail($sformatf("%s: walk %0d answered %s through the old table, expected %s from the restarted walk", name, id,
                       answer_text(answers[serial]), answer_text(expected)));
      wait_idle(4000, name);
      case_result($sformatf("%s, walk %0d", name, id), e);
    end
  endtask

  task automatic test_inv_s2();
    vm_env     a;
    vm_env     d;
    ctx_env    a1;
    ctx_env    d1;
    answer_t   got;
    int        e;
    int        levels[3] = '{3, 2, 1};

    a = make_vm(0, 16'h0A11);
    d = make_vm(3, 16'h0D44);
    a1 = make_ctx(a, 0, 16'h0001);
    d1 = make_ctx(d, 3, 16'h0007);
    power_on();
    configure("inv_s2 configuration");

    // R5: stage-2 mappings of each size by base and inner IPA
    foreach (levels[i]) begin
      int        level;
      bit [47:0] map_ipa;
      bit [47:0] in_map[$];
      bit [47:0] va_of[$];
      string     size_name;
      level = levels[i];
      size_name = level == 3 ? "4K" : level == 2 ? "2M" : "1G";
      map_ipa = model.alloc_ipa(level);
      if (level == 3)
        in_map = '{map_ipa};
      else if (level == 2)
        in_map = '{map_ipa, map_ipa + 48'h1000, map_ipa + 48'h1F_F000};
      else
        in_map = '{map_ipa + 48'h1000, map_ipa + 48'h2345_6000, map_ipa + 48'h3FFF_F000};
      map_s2(a, map_ipa, level, model.random_pa(level), 3'b111);
      foreach (in_map[k]) begin
        bit [47:0] va;
        va = 48'h0000_7000_0000 + 48'(i) * 48'h100_0000 + 48'(k) * 48'h1_1000;
        map_s1(a1, va, 3, in_map[k], 3'b111, 0);
        track(a1, va);
        va_of.push_back(va);
      end
      for (int by = 0; by < (level == 3 ? 1 : 2); by++) begin
        bit [47:0] target;
        e = errors;
        foreach (va_of[k])
          void'(ask(a1, va_of[k]));
        wait_idle(4000, "R5 fill");
        set_desc(s2_desc(a, map_ipa, level), leaf_desc(model.random_pa(level), level, 3'b101, 0));
        target = by == 0 ? map_ipa : (level == 2 ? map_ipa + 48'h0A_B000 : map_ipa + 48'h1111_1000);
        void'(inv_s2(a.vmid, target));
        sync_and_wait(4000, "R5");
        foreach (va_of[k])
          void'(ask(a1, va_of[k]));
        wait_idle(4000, "R5 check");
        case_result($sformatf("R5 stage-2 %s mapping invalidated by %s", size_name,
                              by == 0 ? "its base IPA" : "an inner IPA"), e);
      end
    end

    // R5 again with every walk filling: 24 misses at once through one stage-2 mapping of each size
    foreach (levels[i]) begin
      int        level;
      bit [47:0] map_ipa;
      bit [47:0] ipa_of[$];
      bit [47:0] va_of[$];
      string     size_name;
      e = errors;
      level = levels[i];
      size_name = level == 3 ? "4K" : level == 2 ? "2M" : "1G";
      map_ipa = model.alloc_ipa(level);
      if (level != 3)
        map_s2(a, map_ipa, level, model.random_pa(level), 3'b111);
      for (int k = 0; k < 24; k++) begin
        bit [47:0] ipa;
        bit [47:0] va;
        if (level == 3) begin
          ipa = model.alloc_ipa(3);
          map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
        end else
          ipa = map_ipa + 48'(k) * (level == 2 ? 48'h1_3000 : 48'h2A0_5000);
        va = 48'h0000_7400_0000 + 48'(i) * 48'h100_0000 + 48'(k) * 48'h1000;
        map_s1(a1, va, 3, ipa, 3'b111, 0);
        track(a1, va);
        ipa_of.push_back(ipa);
        va_of.push_back(va);
      end
      foreach (va_of[k])
        void'(ask(a1, va_of[k]));
      wait_idle(6000, "R5 concurrent fill");
      if (level == 3)
        foreach (ipa_of[k]) begin
          set_desc(s2_desc(a, ipa_of[k], 3), leaf_desc(model.random_pa(3), 3, 3'b101, 0));
          void'(inv_s2(a.vmid, ipa_of[k]));
        end
      else begin
        set_desc(s2_desc(a, map_ipa, level), leaf_desc(model.random_pa(level), level, 3'b101, 0));
        void'(inv_s2(a.vmid, ipa_of[5]));
      end
      sync_and_wait(6000, "R5 concurrent");
      foreach (va_of[k])
        void'(ask(a1, va_of[k]));
      wait_idle(6000, "R5 concurrent check");
      case_result($sformatf("R5 stage-2 %s mapping filled by 24 concurrent walks, invalidated", size_name), e);
    end

    // stage-2 invalidations of IPAs whose bits 45:12 take every value in some IPA, at each mapping size
    begin
      bit [47:0] patterns[8] = '{48'h3FFF_FFFF_F000, 48'h1555_5555_5000, 48'h2AAA_AAAA_A000, 48'h3333_3333_3000,
                                 48'h0CCC_CCCC_C000, 48'h0F0F_0F0F_0000, 48'h30F0_F0F0_F000, 48'h00FF_00FF_0000};
      bit [47:0] ipa_of[$];
      bit [47:0] va_of[$];
      int        level_of[$];
      e = errors;
      for (int level = 1; level < 4; level++)
        foreach (patterns[p]) begin
          bit [47:0] ipa;
          bit [47:0] va;
          ipa = (48'(level) << 46) | (patterns[p] >> level_shift(level) << level_shift(level));
          va = 48'h0000_7C00_0000 + 48'(va_of.size()) * 48'h1000;
          map_s2(a, ipa, level, model.random_pa(level), 3'b111);
          map_s1(a1, va, 3, level == 3 ? ipa : ipa + 48'h5000, 3'b111, 0);
          track(a1, va);
          ipa_of.push_back(ipa);
          va_of.push_back(va);
          level_of.push_back(level);
        end
      foreach (va_of[k])
        void'(ask(a1, va_of[k]));
      wait_idle(8000, "case_ipa_bits fill");
      foreach (ipa_of[k]) begin
        set_desc(s2_desc(a, ipa_of[k], level_of[k]),
                 leaf_desc(model.random_pa(level_of[k]), level_of[k], 3'b110, 0));
        void'(inv_s2(a.vmid, level_of[k] == 3 ? ipa_of[k] : ipa_of[k] + 48'h3000));
      end
      sync_and_wait(12000, "case_ipa_bits");
      foreach (va_of[k])
        void'(ask(a1, va_of[k]));
      wait_idle(8000, "case_ipa_bits check");
      case_result($sformatf("case_ipa_bits, INV_S2 of %0d IPAs that set and clear every bit of 45:12", ipa_of.size()), e);
    end

    // VMID given to another VM
    begin
      vm_env     old_vm;
      vm_env     new_vm;
      ctx_env    old_ctx;
      bit [47:12] new_root;
      bit [47:0] root_ipa;
      bit [47:0] pages[$];
      e = errors;
      old_vm = make_vm(2, 16'h0C33);
      old_ctx = make_ctx(old_vm, 5, 16'h0005);
      for (int k = 0; k < 8; k++) begin
        pages.push_back(48'h0000_3300_0000 + 48'(k) * 48'h1000);
        void'(map_page(old_ctx, pages[k], 3'b111, 3'b111, 0));
      end
      void'(vm_set(old_vm.entry, 1'b1, old_vm.vmid, old_vm.root));
      void'(ctx_set(old_ctx.entry, 1'b1, old_vm.vmid, old_ctx.asid, old_ctx.root));
      sync_and_wait(3000, "case_vmid_reuse setup");
      foreach (pages[k])
        void'(ask(old_ctx, pages[k]));
      wait_idle(4000, "case_vmid_reuse fill");

      // another VM's tables under the same VMID
      new_vm = new;
      new_vm.entry = old_vm.entry;
      new_vm.vmid = old_vm.vmid;
      begin
        bit [47:0] r;
        r = model.alloc_s2_table();
        new_vm.root = r[47:12];
      end
      root_ipa = model.alloc_table_ipa(new_vm.root);
      new_root = root_ipa[47:12];
      for (int k = 0; k < 8; k++)
        if (k != 3) begin
          bit [47:0] ipa;
          ipa = model.alloc_ipa(3);
          model.map_s2(new_vm.root, ipa, model.random_pa(3), 3, 3'b110);
          model.map_s1(new_vm.root, new_root, pages[k], ipa, 3, 3'b011, 0);
        end
      void'(vm_set(old_vm.entry, 1'b1, old_vm.vmid, new_vm.root));
      void'(ctx_set(old_ctx.entry, 1'b1, old_vm.vmid, old_ctx.asid, new_root));
      void'(inv_s2_vm(old_vm.vmid));
      sync_and_wait(4000, "case_vmid_reuse");
      foreach (pages[k])
        void'(ask(old_ctx, pages[k]));
      wait_idle(4000, "case_vmid_reuse check");
      case_result("case_vmid_reuse", e);
    end

    // R9: invalidation in each cycle of a walk's stage-2 lookup
    begin
      bit [47:0] block;
      bit [47:0] va_base;
      block = model.alloc_ipa(2);
      map_s2(a, block, 2, model.random_pa(2), 3'b111);
      va_base = 48'h0000_7800_0000;
      for (int k = 0; k < 21; k++)
        map_s1(a1, va_base + 48'(k) * 48'h1000, 3, block + 48'(k) * 48'h1000, 3'b111, 0);
      ask_wait(a1, va_base + 48'(20) * 48'h1000, "R9 warm", got);
      for (int offset = 0; offset < 20; offset++)
        race_inv_s2($sformatf("R9 INV_S2 %0d cycles after the walk's last read", offset), a, a1,
                    va_base + 48'(offset) * 48'h1000, s1_desc(a1, va_base + 48'(offset) * 48'h1000, 3),
                    s2_desc(a, block, 2), 2, block + 48'h3_0000, offset);
    end

    // stage-2 leaf size not known while the invalidation passes
    for (int held_level = 1; held_level < 3; held_level++) begin
      bit [47:0] va;
      bit [47:0] desc;
      bit [47:0] leaf;
      bit [23:0] token;
      longint    serial;
      int        prior;
      e = errors;
      va = 48'h0000_0D00_0000 + 48'(held_level) * 48'h1000;
      if (held_level == 1)
        map_s2(d, 48'h0, 2, model.random_pa(2), 3'b111);
      map_s1(d1, va, 3, 48'h5000 + 48'(held_level - 1) * 48'h1000, 3'b111, 0);
      void'(inv_s2(d.vmid, 48'h0));
      sync_and_wait(2000, "case_unknown_size setup");
      track(d1, va);
      desc = s2_desc(d, 48'h5000, held_level);
      leaf = s2_desc(d, 48'h5000, 2);
      prior = reads_at(desc);
      hold(desc);
      serial = ask(d1, va);
      wait_read(desc, prior, 2000, "case_unknown_size");
      set_desc(leaf, leaf_desc(model.random_pa(2), 2, 3'b110, 0));
      void'(inv_s2(d.vmid, 48'h0));
      token = sync();
      wait_core(20);
      release_hold(desc);
      wait_sync(token, 4000, "case_unknown_size");
      wait_answer(serial, 4000, "case_unknown_size");
      ask_wait(d1, va, "case_unknown_size after SYNC", got);
      case_result($sformatf("case_unknown_size, walk held on its stage-2 level %0d read", held_level), e);
    end

    table_move(a, a1);
    walk_records(a, a1);
  endtask

  // ---------------------------------------------------------------------------
  // syncs racing hits, walks, fills and sweeps

  // X and Y share a 2 MiB IPA region and a leaf set; INV_S2 of Y is sent while X's fill is pending
  task automatic fill_pending_sweep(vm_env a, ctx_env a1, bit [47:0] va_x, bit [47:0] ipa_x, bit [47:0] ipa_y,
                                    int offset, int density, string name);
    bit [47:0] held;
    longint    serial;
    int        prior;
    int        e;
    answer_t   got;
    e = errors;

    // hold the walk of X on its last read
    held = s2_desc(a, ipa_x, 3);
    prior = reads_at(held);
    hold(held);
    traffic_pct = density;
    serial = ask(a1, va_x);
    wait_read(held, prior, 2000, name);
    wait_core(4);

    // send INV_S2 of Y around the release
    prior = answers_at(held);
    if (offset < 0) begin
      void'(inv_s2(a.vmid, ipa_y));
      wait_core(-offset);
      release_hold(held);
    end else begin
      release_hold(held);
      wait_core(offset);
      void'(inv_s2(a.vmid, ipa_y));
    end
    wait_fab_answer(held, prior, 2000, name);
    wait_answer(serial, 4000, name);
    traffic_pct = 0;
    wait_idle(4000, name);

    // change X and invalidate it by its own IPA
    set_desc(held, leaf_desc(model.random_pa(3), 3, 3'b011, 0));
    void'(inv_s2(a.vmid, ipa_x));
    sync_and_wait(4000, name);
    ask_wait(a1, va_x, name, got);

    // remove X again, so that the next pair finds no entry of the bucket left in this set
    void'(inv_s2(a.vmid, ipa_x));
    sync_and_wait(4000, name);
    case_result(name, e);
  endtask

  // Fill the Ys of a region before any of its Xs. A walk of Y just before X's walk can leave X's walk aborted by
  // INV_S2 of Y, which the specification allows but which drops the pending fill. Eight pairs share a region, so
  // that a sweep has few other sets to visit.
  task automatic fill_pending_group(vm_env a, ctx_env a1, bit [47:0] va_base, int density, int first, int last);
    bit [47:0] region;
    bit [47:0] va_y[$];
    bit [47:0] va_x[$];
    bit [47:0] ipa_y[$];
    bit [47:0] ipa_x[$];

    // map the pairs, one leaf set each, with the IPAs in the upper half of the region
    for (int k = 0; k <= last - first; k++) begin
      if (k % 8 == 0)
        region = model.alloc_ipa(2);
      va_y.push_back(va_base + 48'(k) * 48'h1000);
      va_x.push_back(va_base + 48'h80_0000 + 48'(k) * 48'h1000);
      ipa_y.push_back(region + 48'(2 * (k % 8) + 129) * 48'h1000);
      ipa_x.push_back(region + 48'(2 * (k % 8) + 130) * 48'h1000);
      map_s2(a, ipa_y[k], 3, model.random_pa(3), 3'b111);
      map_s2(a, ipa_x[k], 3, model.random_pa(3), 3'b111);
      map_s1(a1, va_y[k], 3, ipa_y[k], 3'b111, 0);
      map_s1(a1, va_x[k], 3, ipa_x[k], 3'b111, 0);
      track(a1, va_y[k]);
      track(a1, va_x[k]);
    end

    for (int offset = first; offset <= last; offset++) begin
      int k;
      k = offset - first;

      // fill the Ys of the next region
      if (k % 8 == 0) begin
        for (int j = k; j < k + 8 && j < va_y.size(); j++)
          void'(ask(a1, va_y[j]));
        wait_idle(4000, "case_fill_pending_sweep fill");
      end
      fill_pending_sweep(a, a1, va_x[k], ipa_x[k], ipa_y[k], offset, density,
                         $sformatf("case_fill_pending_sweep, hit density %0d%%, offset %0d", density, offset));
    end
  endtask

  task automatic test_sync_race();
    vm_env     a;
    vm_env     b;
    ctx_env    a1;
    ctx_env    b1;
    answer_t   got;
    int        e;
    page_ref   stream[$];
    bit [47:0] sweep_va[$];
    bit [47:0] block;
    bit [47:0] block3;

    a = make_vm(0, 16'h0A11);
    b = make_vm(1, 16'h0B22);
    a1 = make_ctx(a, 0, 16'h0001);
    b1 = make_ctx(b, 1, 16'h0001);
    for (int k = 0; k < 128; k++) begin
      void'(map_page(b1, 48'h0000_2000_0000 + 48'(k) * 48'h2000, 3'b111, 3'b111, 0));
      stream.push_back(page_of(b1, 48'h0000_2000_0000 + 48'(k) * 48'h2000));
    end
    block = model.alloc_ipa(2);
    map_s2(a, block, 2, model.random_pa(2), 3'b111);
    for (int k = 0; k < 96; k++) begin
      sweep_va.push_back(48'h0000_3000_0000 + 48'(k) * 48'h1000);
      map_s1(a1, sweep_va[k], 3, block + 48'(k) * 48'h1000, 3'b111, 0);
      track(a1, sweep_va[k]);
    end
    power_on();
    configure("sync_race configuration");
    foreach (stream[k])
      void'(request(stream[k].vmid, stream[k].asid, stream[k].va));
    foreach (sweep_va[k])
      void'(ask(a1, sweep_va[k]));
    wait_idle(10000, "sync_race fill");

    // R1: sweeps and syncs under an unbroken hit stream
    traffic_pool = stream;
    traffic_pct = 100;
    wait_core(50);
    for (int kind = 0; kind < 3; kind++) begin
      bit [23:0] token;
      longint    took;
      longint    prior;
      string     name;
      longint refill[$];
      e = errors;
      traffic_pct = 0;
      foreach (sweep_va[k])
        refill.push_back(ask(a1, sweep_va[k]));
      foreach (refill[k])
        wait_answer(refill[k], 8000, "R1 refill");
      traffic_pct = 100;
      wait_core(50);
      case (kind)
        0: begin
          name = "INV_S2 of a 2 MiB mapping";
          set_desc(s2_desc(a, block, 2), leaf_desc(model.random_pa(2), 2, 3'b111, 0));
          void'(inv_s2(a.vmid, block + 48'h4_0000));
        end
        1: begin
          name = "INV_S1 of every VA and ASID";
          set_desc(s1_desc(a1, sweep_va[7], 3), leaf_desc(block + 48'h7F_000, 3, 3'b101, 0));
          void'(inv_s1(a.vmid, 16'h0, 1'b1, 1'b1, 48'h0));
        end
        default: begin
          name = "INV_S2_VM";
          set_desc(s2_desc(a, block, 2), leaf_desc(model.random_pa(2), 2, 3'b111, 0));
          void'(inv_s2_vm(a.vmid));
        end
      endcase
      prior = responses;
      token = sync();
      wait_sync(token, SYNC_BOUND + 1000, name);
      if (sync_done_cycle.exists(token)) begin
        took = sync_done_cycle[token] - sync_accept_cycle[token];
        if (took > SYNC_BOUND)
          fail($sformatf("R1: SYNC completed %0d cycles after acceptance under a hit stream, bound %0d", took,
                         SYNC_BOUND));
        $display("PHASE R1 %s: SYNC completed in %0d cycles with %0d responses meanwhile", name, took,
                 responses - prior);
      end
      case_result($sformatf("R1 %s and SYNC under an unbroken hit stream", name), e);
    end

    // R1: a fill under the hit stream
    begin
      longint serial;
      e = errors;
      void'(map_page(a1, 48'h0000_3F00_0000, 3'b111, 3'b111, 0));
      serial = ask(a1, 48'h0000_3F00_0000);
      wait_answer(serial, 3000, "R1 fill under a hit stream");
      case_result("R1 miss and fill under an unbroken hit stream", e);
    end

    // walk answers behind the hit stream
    begin
      longint worst;
      e = errors;
      worst = 0;
      for (int k = 0; k < 8; k++) begin
        bit [47:0] va;
        longint    serial;
        longint    waited;
        longint    serials[$];
        va = 48'h0000_3100_0000 + 48'(k) * 48'h1000;
        map_s1(a1, va, 3, block + 48'(256 + k) * 48'h1000, 3'b111, 0);
        wait_core(7 * k);
        for (int n = 0; n < 3; n++)
          serials.push_back(ask(a1, va));
        foreach (serials[n]) begin
          serial = serials[n];
          wait_answer(serial, 2000, "case_answer_hold");
          if (answered_at.exists(serial)) begin
            waited = answered_at[serial] - last_answer_core_cycle;
            if (waited > worst)
              worst = waited;
            if (waited > ANSWER_BOUND)
              fail($sformatf("case_answer_hold: miss answered %0d cycles after its walk's last fabric answer, bound %0d",
                             waited, ANSWER_BOUND));
          end
        end
      end
      $display("PHASE case_answer_hold: misses answered at most %0d cycles after their last fabric answer", worst);
      case_result("case_answer_hold, three merged misses answered under an unbroken hit stream", e);
    end
    traffic_pct = 0;
    wait_idle(4000, "R1 end");

    // a SYNC with nothing to drain completes while xlt_rsp_ready is low
    begin
      e = errors;
      for (int k = 0; k < 16; k++) begin
        bit [23:0] token;
        rsp_ready_pct = 100;
        wait_core(4);
        token = sync();
        while (!sync_accept_cycle.exists(token))
          @(posedge clk_core);
        wait_core(k);
        rsp_ready_pct = 0;
        wait_sync(token, 1000, $sformatf("case_sync_rsp_ready_low, ready dropped %0d cycles after the SYNC", k));
        rsp_ready_pct = 100;
      end
      case_result("case_sync_rsp_ready_low, SYNC completes with xlt_rsp_ready low and no response queued", e);
    end

    // R3: fills landing around a sweep's row read
    block3 = model.alloc_ipa(2);
    map_s2(a, block3, 2, model.random_pa(2), 3'b111);
    for (int k = 0; k < 64; k++) begin
      map_s1(a1, 48'h0000_3400_0000 + 48'(k) * 48'h1000, 3, block3 + 48'(k) * 48'h1000, 3'b111, 0);
      track(a1, 48'h0000_3400_0000 + 48'(k) * 48'h1000);
    end
    for (int offset = -6; offset < 18; offset++) begin
      bit [47:0] va;
      for (int k = 32; k < 64; k += 3)
        void'(ask(a1, 48'h0000_3400_0000 + 48'(k) * 48'h1000));
      wait_idle(4000, "R3 refill");
      va = 48'h0000_3400_0000 + 48'(offset + 6) * 48'h1000;
      race_inv_s2($sformatf("R3 fill with INV_S2 at offset %0d from its last read", offset), a, a1, va,
                  s1_desc(a1, va, 3), s2_desc(a, block3, 2), 2, block3 + 48'h1_0000, offset);
    end

    // a fill pending to a set while a sweep of another IPA in its bucket visits it
    begin
      int density[5] = '{0, 50, 80, 95, 100};

      // remove every older entry of VM a, so that none shares a bucket with the pairs
      void'(inv_s2_vm(a.vmid));
      sync_and_wait(4000, "case_fill_pending_sweep");
      traffic_pool = stream;
      foreach (density[d])
        fill_pending_group(a, a1, 48'h0000_3500_0000 + 48'(d) * 48'h10_0000, density[d], -6, 20);
    end

    // syncs racing walks and table changes
    begin
      page_ref pool[$];
      e = errors;
      for (int k = 0; k < 64; k++)
        pool.push_back(page_of(a1, sweep_va[k]));
      traffic_pool = pool;
      traffic_pct = 60;
      fab_delay_max = 40;
      for (int k = 0; k < 16; k++) begin
        int pick;
        pick = $urandom_range(0, 63);
        wait_core($urandom_range(20, 200));
        case ($urandom_range(0, 3))
          0: begin
            set_desc(s1_desc(a1, sweep_va[pick], 3),
                     leaf_desc(block + 48'($urandom_range(0, 511)) * 48'h1000, 3, any_perm(), 0));
            void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, sweep_va[pick]));
          end
          1: begin
            set_desc(s2_desc(a, block, 2), leaf_desc(model.random_pa(2), 2, any_perm(), 0));
            void'(inv_s2(a.vmid, block + 48'($urandom_range(0, 511)) * 48'h1000));
          end
          2:
            void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b1, 48'h0));
          default: ;
        endcase
        void'(sync());
      end
      traffic_pct = 0;
      wait_idle(30000, "syncs racing walks");
      void'(inv_s2_vm(a.vmid));
      sync_and_wait(12000, "syncs racing walks");
      foreach (pool[k])
        void'(request(pool[k].vmid, pool[k].asid, pool[k].va));
      wait_idle(6000, "syncs racing walks check");
      case_result("SYNCs racing walks, fills and table changes", e);
    end

    // a walk answer that waits for a response slot when an invalidation aborts its walk
    begin
      string     name;
      bit [47:0] va_first;
      bit [47:0] va_late;
      bit [47:0] leaf_first;
      bit [47:0] leaf_late;
      bit [47:0] s1_late;
      bit [47:0] ipa;
      bit [23:0] token;
      longint    serial;
      longint    sync_edge;
      int        prior;
      int        released;
      e = errors;
      name = "case_answer_withdrawn";
      va_first = 48'h0000_3A00_0000;
      va_late = 48'h0000_3A00_1000;
      fab_delay_max = 12;
      ipa = map_page(a1, va_first, 3'b111, 3'b111, 0);
      leaf_first = s2_desc(a, ipa, 3);
      ipa = map_page(a1, va_late, 3'b111, 3'b111, 0);
      leaf_late = s2_desc(a, ipa, 3);
      s1_late = s1_desc(a1, va_late, 3);
      track(a1, va_late);

      // warm the hits, then hold both walks on their last reads
      for (int k = 0; k < 10; k++)
        void'(request(stream[k].vmid, stream[k].asid, stream[k].va));
      wait_idle(4000, name);
      prior = reads_at(leaf_first);
      hold(leaf_first);
      void'(ask(a1, va_first));
      wait_read(leaf_first, prior, 2000, name);
      prior = reads_at(leaf_late);
      hold(leaf_late);
      serial = ask(a1, va_late);
      wait_read(leaf_late, prior, 2000, name);

      // fill the response queue with hits and the first answer, so that the late answer waits for a slot
      rsp_budget = 0;
      for (int k = 0; k < 10; k++)
        void'(request(stream[k].vmid, stream[k].asid, stream[k].va));
      wait_core(60);
      prior = answers_at(leaf_first);
      release_hold(leaf_first);
      wait_fab_answer(leaf_first, prior, 2000, name);
      wait_core(200);
      prior = answers_at(leaf_late);
      release_hold(leaf_late);
      wait_fab_answer(leaf_late, prior, 2000, name);
      wait_core(200);

      // change the late page, invalidate it and sync
      ipa = model.alloc_ipa(3);
      map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
      set_desc(s1_late, leaf_desc(ipa, 3, 3'b101, 0));
      void'(inv_s1(a.vmid, a1.asid, 1'b0, 1'b0, va_late));
      token = sync();
      wait_core(400);

      // let the responses out one at a time until the SYNC completes
      released = 0;
      while (!sync_done_cycle.exists(token) && released < 40) begin
        int n;
        rsp_budget = 1;
        n = 0;
        while (rsp_budget > 0 && n < 200) begin
          @(posedge clk_core);
          n++;
        end
        released++;
        wait_core(16);
      end
      rsp_budget = -1;
      wait_sync(token, 2000, name);
      wait_answer(serial, 4000, name);
      wait_idle(4000, name);
      sync_edge = sync_done_cycle.exists(token) ? sync_done_cycle[token] : -1;
      $display("PHASE %s: SYNC completed after %0d responses at cycle %0d, the late page answered at cycle %0d", name,
               released, sync_edge, answered_at.exists(serial) ? answered_at[serial] : -1);
      if (answered_at.exists(serial) && answered_at[serial] <= sync_edge)
        $display("NOTE %s: the late page was answered before the SYNC completed, so its answer was never held", name);
      case_result($sformatf("%s, the answer of a walk aborted while it waits for a response slot", name), e);
    end
  endtask

  // ---------------------------------------------------------------------------
  // random traffic with table changes, commands and back-pressure

  vm_env     rnd_vm[2];
  ctx_env    rnd_ctx[4];
  bit [47:0] rnd_va[4][$];
  bit [47:0] rnd_ipa[2][$];
  page_ref   rnd_pool[$];

  task automatic random_setup(int pages_per_ctx);
    rnd_vm[0] = make_vm(0, 16'h0A11);
    rnd_vm[1] = make_vm(1, 16'h0B22);
    rnd_ctx[0] = make_ctx(rnd_vm[0], 0, 16'h0001);
    rnd_ctx[1] = make_ctx(rnd_vm[0], 1, 16'h0002);
    rnd_ctx[2] = make_ctx(rnd_vm[1], 2, 16'h0001);
    rnd_ctx[3] = make_ctx(rnd_vm[1], 3, 16'h0003);

    // IPA pool of each VM, 4 KiB stage-2 pages
    for (int v = 0; v < 2; v++)
      for (int k = 0; k < 48; k++) begin
        bit [47:0] ipa;
        ipa = model.alloc_ipa(3);
        map_s2(rnd_vm[v], ipa, 3, model.random_pa(3), any_perm());
        rnd_ipa[v].push_back(ipa);
      end

    // VA pool of each context into its VM's IPA pool
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < pages_per_ctx; k++) begin
        bit [47:0] va;
        int        v;
        v = c / 2;
        va = 48'h0000_5000_0000 + 48'(c) * 48'h80_0000 + 48'(k) * 48'h3000;
        if (k % 16 == 15)
          va = 48'h0000_5000_0000 + 48'(k) * 48'h3000;
        map_s1(rnd_ctx[c], va, 3, rnd_ipa[v][$urandom_range(0, 47)], any_perm(), k % 16 == 15);
        rnd_va[c].push_back(va);
        rnd_pool.push_back(page_of(rnd_ctx[c], va));
      end

    // a 2 MiB block in each VM
    for (int v = 0; v < 2; v++) begin
      bit [47:0] ipa;
      ipa = model.alloc_ipa(2);
      map_s2(rnd_vm[v], ipa, 2, model.random_pa(2), 3'b111);
      map_s1(rnd_ctx[2 * v], 48'h0000_6000_0000, 2, ipa, 3'b111, 0);
      for (int k = 0; k < 12; k++)
        rnd_pool.push_back(page_of(rnd_ctx[2 * v], 48'h0000_6000_0000 + 48'(k) * 48'h2_9000));
    end

    // bus errors on one leaf of each stage
    model.err_at[s1_desc(rnd_ctx[1], rnd_va[1][3], 3) >> 3] = 1'b1;
    model.err_at[s2_desc(rnd_vm[1], rnd_ipa[1][5], 3) >> 3] = 1'b1;

    foreach (rnd_pool[i])
      model.track(rnd_pool[i].vmid, rnd_pool[i].asid, rnd_pool[i].va);
  endtask

  // one random table change or command
  function automatic void random_step();
    int c;
    int v;
    int k;
    c = $urandom_range(0, 3);
    v = c / 2;
    k = $urandom_range(0, rnd_va[c].size() - 1);
    case ($urandom_range(0, 13))
      0, 1, 2, 12, 13: begin
        bit [63:0] desc;
        bit [47:0] ipa;
        ipa = rnd_ipa[v][$urandom_range(0, 47)];
        desc = $urandom_range(0, 9) == 0 ? 64'h0 : leaf_desc(ipa, 3, 3'($urandom_range(0, 7)), k % 16 == 15);
        set_desc(s1_desc(rnd_ctx[c], rnd_va[c][k], 3), desc);
        if ($urandom_range(0, 3) != 0)
          void'(inv_s1(rnd_vm[v].vmid, rnd_ctx[c].asid, 1'b0, 1'b0, rnd_va[c][k]));
      end
      3, 4: begin
        bit [47:0] ipa;
        ipa = rnd_ipa[v][$urandom_range(0, 47)];
        set_desc(s2_desc(rnd_vm[v], ipa, 3),
                 $urandom_range(0, 9) == 0 ? 64'h0 : leaf_desc(model.random_pa(3), 3, 3'($urandom_range(0, 7)), 0));
        if ($urandom_range(0, 3) != 0)
          void'(inv_s2(rnd_vm[v].vmid, ipa));
      end
      5:
        void'(inv_s1(rnd_vm[v].vmid, rnd_ctx[c].asid, 1'($urandom_range(0, 1)), 1'($urandom_range(0, 1)),
                     rnd_va[c][k]));
      6:
        void'(inv_s2(rnd_vm[v].vmid, rnd_ipa[v][$urandom_range(0, 47)]));
      7:
        void'(inv_s2_vm(rnd_vm[v].vmid));
      8, 9:
        void'(sync());
      10: begin
        bit [63:0] beats[$];
        bit        lasts[$];
        beats = '{{8'h5A, 56'h0}};
        lasts = '{1'b1};
        void'(bad_packet(beats, lasts, 1));
      end
      default:
        void'(ctx_set(rnd_ctx[c].entry, 1'b1, rnd_vm[v].vmid, rnd_ctx[c].asid, rnd_ctx[c].root));
    endcase
  endfunction

  task automatic random_run(int steps, int gap_max, string what);
    traffic_pool = rnd_pool;
    traffic_pct = 70;
    for (int s = 0; s < steps; s++) begin
      wait_core($urandom_range(gap_max / 4, gap_max));
      random_step();
    end
    traffic_pct = 0;
    wait_idle(20000, what);
  endtask

  // every page current after a purge of everything
  task automatic random_final(string what);
    int e;
    e = errors;
    foreach (rnd_vm[v])
      void'(inv_s2_vm(rnd_vm[v].vmid));
    sync_and_wait(12000, what);
    foreach (rnd_pool[i])
      void'(request(rnd_pool[i].vmid, rnd_pool[i].asid, rnd_pool[i].va));
    // Allow 100 cycles a request, since every page of the pool now misses and the specification bounds no miss
    // latency; the limit only separates a slow drain from a hang.
    wait_idle(8000 + 100 * rnd_pool.size(), what);
    case_result($sformatf("%s: every page current after INV_S2_VM and SYNC", what), e);
  endtask

  task automatic test_random();
    random_setup(64);
    fab_delay_max = 24;
    rsp_ready_pct = 85;
    rsp_stall_per_10k = 10;
    cpl_ready_pct = 80;
    walk_ready_pct = 85;
    walk_stall_per_10k = 10;
    stall_max = 120;
    req_gap_pct = 10;
    cmd_gap_pct = 10;
    power_on();
    configure("random configuration");
    $display("PHASE random traffic, %0d pages", rnd_pool.size());
    random_run(60, 500, "random");
    random_final("random");
  endtask

  task automatic test_backpressure();
    random_setup(48);
    fab_delay_max = 40;
    rsp_ready_pct = 50;
    rsp_stall_per_10k = 40;
    cpl_ready_pct = 40;
    cpl_stall_per_10k = 60;
    walk_ready_pct = 50;
    walk_stall_per_10k = 40;
    stall_min = 100;
    stall_max = 600;
    cmd_gap_pct = 30;
    power_on();
    configure("backpressure configuration");
    $display("PHASE random traffic under back-pressure on xlt_rsp_ready, walk_req_ready and cpl_ready");
    random_run(40, 500, "backpressure");
    $display("PHASE back-pressure off");
    rsp_ready_pct = 100;
    rsp_stall_per_10k = 0;
    cpl_ready_pct = 100;
    cpl_stall_per_10k = 0;
    walk_ready_pct = 100;
    walk_stall_per_10k = 0;
    random_final("backpressure");
  endtask

  // ---------------------------------------------------------------------------
  // errors and faults

  task automatic bad_case(string name, bit [63:0] beats[$], bit lasts[$], int code);
    int e;
    e = errors;
    void'(bad_packet(beats, lasts, code));
    sync_and_wait(3000, name);
    wait_idle(3000, name);
    case_result(name, e);
  endtask

  task automatic fault_case(string name, ctx_env c, bit [47:0] va, int expect_fault);
    answer_t got;
    int      e;
    e = errors;
    track(c, va);
    ask_wait(c, va, name, got);
    if (got.fault != expect_fault)
      fail($sformatf("%s: fault %0d, expected %0d", name, got.fault, expect_fault));
    ask_wait(c, va, name, got);
    case_result(name, e);
  endtask

  task automatic test_errors();
    vm_env     a;
    ctx_env    a1;
    ctx_env    a2;
    answer_t   got;
    int        e;
    bit [47:0] va;
    bit [47:0] ipa;

    a = make_vm(0, 16'h0A11);
    a1 = make_ctx(a, 0, 16'h0001);
    a2 = make_ctx(a, 1, 16'h0002);
    fab_delay_max = 16;
    power_on();
    configure("errors configuration");

    // walk_rsp_err on each stage-1 level
    for (int level = 0; level < 4; level++) begin
      va = (48'(level + 1) << 39) | 48'h0000_4567_8000;
      void'(map_page(a1, va, 3'b111, 3'b111, 0));
      model.err_at[s1_desc(a1, va, level) >> 3] = 1'b1;
      fault_case($sformatf("walk_rsp_err on stage-1 level %0d", level), a1, va, FAULT_CFG);
    end

    // walk_rsp_err on each stage-2 level of the final IPA
    for (int level = 0; level < 4; level++) begin
      va = (48'(level + 5) << 39) | 48'h0000_4567_8000;
      ipa = (48'h100 + 48'(level)) << 39;
      map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
      map_s1(a1, va, 3, ipa, 3'b111, 0);
      model.err_at[s2_desc(a, ipa, level) >> 3] = 1'b1;
      fault_case($sformatf("walk_rsp_err on stage-2 level %0d of the final IPA", level), a1, va, FAULT_CFG);
    end

    // walk_rsp_err on the stage-2 walk of a stage-1 table
    begin
      ctx_env c;
      c = make_ctx(a, 9, 16'h0009);
      va = 48'h0000_1234_5000;
      void'(map_page(c, va, 3'b111, 3'b111, 0));
      model.err_at[s2_desc(a, {c.root, 12'h0}, 3) >> 3] = 1'b1;
      void'(ctx_set(c.entry, 1'b1, a.vmid, c.asid, c.root));
      sync_and_wait(2000, "ctx");
      fault_case("walk_rsp_err on the stage-2 walk of a stage-1 table", c, va, FAULT_CFG);
    end

    // faulting descriptors at each level of each stage
    for (int level = 0; level < 4; level++) begin
      va = (48'(level + 16) << 39) | 48'h0000_0987_6000;
      void'(map_page(a1, va, 3'b111, 3'b111, 0));
      model.write(s1_desc(a1, va, level), 64'h0);
      fault_case($sformatf("invalid stage-1 descriptor at level %0d", level), a1, va, FAULT_S1);
      ipa = (48'h110 + 48'(level)) << 39;
      va = (48'(level + 20) << 39) | 48'h0000_0987_6000;
      map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
      map_s1(a1, va, 3, ipa, 3'b111, 0);
      model.write(s2_desc(a, ipa, level), 64'h0);
      fault_case($sformatf("invalid stage-2 descriptor at level %0d", level), a1, va, FAULT_S2);
    end
    va = 48'h0000_0000_0000 | (48'd24 << 39);
    void'(map_page(a1, va, 3'b111, 3'b111, 0));
    model.write(s1_desc(a1, va, 0), leaf_desc(48'h0, 1, 3'b111, 0));
    fault_case("stage-1 block at level 0", a1, va, FAULT_S1);
    va = 48'd25 << 39;
    void'(map_page(a1, va, 3'b111, 3'b111, 0));
    model.write(s1_desc(a1, va, 3), leaf_desc(48'h1234_5000, 2, 3'b111, 0));
    fault_case("stage-1 level-3 descriptor that is not a page", a1, va, FAULT_S1);
    va = 48'd26 << 39;
    ipa = 48'h120 << 39;
    map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
    map_s1(a1, va, 3, ipa, 3'b111, 0);
    model.write(s2_desc(a, ipa, 0), leaf_desc(48'h0, 1, 3'b111, 0));
    fault_case("stage-2 block at level 0", a1, va, FAULT_S2);
    va = 48'd27 << 39;
    ipa = 48'h121 << 39;
    map_s2(a, ipa, 3, model.random_pa(3), 3'b111);
    map_s1(a1, va, 3, ipa, 3'b111, 0);
    model.write(s2_desc(a, ipa, 3), leaf_desc(48'h5678_9000, 2, 3'b111, 0));
    fault_case("stage-2 level-3 descriptor that is not a page", a1, va, FAULT_S2);
    va = 48'd28 << 39;
    map_s1(a1, va, 3, model.alloc_ipa(3), 3'b111, 0);
    fault_case("stage-2 fault on the final IPA (unmapped)", a1, va, FAULT_S2);

    // stage-2 fault on a stage-1 table IPA
    begin
      ctx_env c;
      c = make_ctx(a, 10, 16'h000A);
      va = 48'h0000_2222_3000;
      void'(map_page(c, va, 3'b111, 3'b111, 0));
      model.write(s2_desc(a, {c.root, 12'h0}, 3), 64'h0);
      void'(ctx_set(c.entry, 1'b1, a.vmid, c.asid, c.root));
      sync_and_wait(2000, "ctx");
      fault_case("stage-2 fault on a stage-1 table IPA", c, va, FAULT_S2);
    end

    // unconfigured VM and context
    va = 48'h0000_6000_0000;
    void'(map_page(a1, va, 3'b111, 3'b111, 0));
    begin
      ctx_env ghost;
      vm_env  ghost_vm;
      ghost_vm = new;
      ghost_vm.vmid = 16'h7777;
      ghost_vm.root = a.root;
      ghost = new;
      ghost.vm = ghost_vm;
      ghost.asid = 16'h0001;
      ghost.root = a1.root;
      fault_case("request of an unconfigured VMID", ghost, va, FAULT_CFG);
      ghost.vm = a;
      ghost.asid = 16'h0777;
      fault_case("request of an unconfigured context", ghost, va, FAULT_CFG);
    end

    // context cleared while its translations are cached
    begin
      ctx_env c;
      e = errors;
      c = make_ctx(a, 5, 16'h0055);
      va = 48'h0000_5555_5000;
      void'(map_page(c, va, 3'b110, 3'b111, 0));
      void'(ctx_set(c.entry, 1'b1, a.vmid, c.asid, c.root));
      sync_and_wait(2000, "ctx");
      ask_wait(c, va, "cleared context fill", got);
      void'(ctx_set(c.entry, 1'b0, a.vmid, c.asid, c.root));
      sync_and_wait(2000, "ctx clear");
      ask_wait(c, va, "cleared context, cached", got);
      void'(inv_s1(a.vmid, c.asid, 1'b0, 1'b1, 48'h0));
      sync_and_wait(2000, "ctx clear inv");
      ask_wait(c, va, "cleared context after INV_S1", got);
      if (got.fault != FAULT_CFG)
        fail("cleared context still translates after INV_S1 and SYNC");
      case_result("context cleared, then INV_S1 and SYNC", e);
    end

    // duplicate keys: the lower entry wins
    begin
      vm_env  hi;
      vm_env  lo;
      ctx_env c_hi;
      ctx_env c_lo;
      e = errors;
      hi = make_vm(7, 16'h0E66);
      lo = make_vm(6, 16'h0E66);
      c_hi = make_ctx(hi, 21, 16'h0001);
      c_lo = make_ctx(lo, 20, 16'h0001);
      va = 48'h0000_6666_6000;
      void'(map_page(c_hi, va, 3'b111, 3'b111, 0));
      void'(map_page(c_lo, va, 3'b111, 3'b111, 0));
      void'(vm_set(hi.entry, 1'b1, hi.vmid, hi.root));
      void'(ctx_set(c_hi.entry, 1'b1, hi.vmid, c_hi.asid, c_hi.root));
      sync_and_wait(2000, "duplicate");
      ask_wait(c_hi, va, "duplicate, one entry", got);
      void'(vm_set(lo.entry, 1'b1, lo.vmid, lo.root));
      void'(ctx_set(c_lo.entry, 1'b1, lo.vmid, c_lo.asid, c_lo.root));
      void'(inv_s2_vm(lo.vmid));
      sync_and_wait(2000, "duplicate");
      ask_wait(c_lo, va, "duplicate, lower entry", got);
      if (got != model.translate(lo.vmid, c_lo.asid, va))
        fail("duplicate VM and context entries: the lower entries were not used");
      case_result("duplicate VM and context entries, lower entry used", e);
    end

    // malformed packets
    bad_case("malformed: unknown opcode, one beat", '{{8'h7E, 56'h0}}, '{1'b1}, 1);
    bad_case("malformed: unknown opcode, three beats", '{{8'h33, 56'h0}, 64'h1, 64'h2}, '{1'b0, 1'b0, 1'b1}, 1);
    bad_case("malformed: opcode zero", '{64'h0}, '{1'b1}, 1);
    bad_case("malformed: VM_SET ending on its first beat",
             '{{OP_VM_SET, 4'h0, 4'(a.entry), 15'h0, 1'b0, 16'h0, a.vmid}}, '{1'b1}, 2);
    bad_case("malformed: CTX_SET running to three beats",
             '{{OP_CTX_SET, 3'h0, 5'(a1.entry), 15'h0, 1'b1, a1.asid, a.vmid}, 64'h0000_0000_7000_0000, 64'h0},
             '{1'b0, 1'b0, 1'b1}, 2);
    bad_case("malformed: INV_S1 ending on its first beat", '{{OP_INV_S1, 40'h0, a.vmid}}, '{1'b1}, 2);
    bad_case("malformed: SYNC running to two beats", '{{OP_SYNC, 32'h0, 24'h00ABCD}, 64'h0}, '{1'b0, 1'b1}, 2);
    bad_case("malformed: INV_S2_VM running to two beats", '{{OP_INV_S2_VM, 40'h0, a.vmid}, {OP_SYNC, 56'h0}},
             '{1'b0, 1'b1}, 2);
    e = errors;
    void'(inv_s2_vm(a.vmid));
    sync_and_wait(2000, "after malformed packets");
    for (int k = 0; k < 4; k++) begin
      va = (48'(k + 16) << 39) | 48'h0000_0987_6000;
      void'(ask(a1, va));
    end
    void'(ask(a1, 48'h0000_6000_0000));
    wait_idle(4000, "after malformed packets");
    case_result("malformed packets executed nothing", e);

    // one VA global in one ASID and not in another: two ways match
    begin
      bit [47:0] vt;
      bit [47:0] ipa1;
      bit [47:0] ipa2;
      answer_t   seen[$];
      e = errors;
      vt = 48'h0000_7777_7000;
      ipa1 = map_page(a1, vt, 3'b100, 3'b111, 0);
      ipa2 = model.alloc_ipa(3);
      map_s2(a, ipa2, 3, model.random_pa(3), 3'b111);
      map_s1(a2, vt, 3, ipa2, 3'b011, 1);
      track(a1, vt);
      track(a2, vt);
      ask_wait(a1, vt, "case_two_way_match non-global fill", got);
      ask_wait(a2, vt, "case_two_way_match global fill", got);
      for (int k = 0; k < 6; k++) begin
        ask_wait(a1, vt, "case_two_way_match", got);
        seen.push_back(got);
      end
      ask_wait(a2, vt, "case_two_way_match global ASID", got);
      $display("PHASE case_two_way_match: ASID 1 answered with %s", answer_text(seen[5]));
      case_result("case_two_way_match", e);
    end
  endtask

  // ---------------------------------------------------------------------------
  // resets

  page_ref   rst_pool[$];
  vm_env     rst_vm;
  ctx_env    rst_ctx[2];

  task automatic reset_setup();
    rst_vm = make_vm(0, 16'h0A11);
    rst_ctx[0] = make_ctx(rst_vm, 0, 16'h0001);
    rst_ctx[1] = make_ctx(rst_vm, 1, 16'h0002);
    for (int c = 0; c < 2; c++)
      for (int k = 0; k < 160; k++) begin
        bit [47:0] va;
        va = 48'h0000_1000_0000 + 48'(c) * 48'h1000_0000 + 48'(k) * 48'h5000;
        void'(map_page(rst_ctx[c], va, any_perm(), any_perm(), 0));
        rst_pool.push_back(page_of(rst_ctx[c], va));
        model.track(rst_vm.vmid, rst_ctx[c].asid, va);
      end
  endtask

  // clear the caches now and then so that walks keep coming
  task automatic churn(int cycles);
    for (int n = 0; n < cycles; n += 100) begin
      wait_core(100);
      if ($urandom_range(0, 3) == 0) begin
        void'(inv_s1(rst_vm.vmid, rst_ctx[$urandom_range(0, 1)].asid, 1'b0, 1'b1, 48'h0));
        void'(sync());
      end
    end
  endtask

  real reset_length;

  // Move a reset edge off any clock edge, so that the bench and the design see it on the same edge.
  task automatic clear_of_edges();
    for (int n = 0; n < 4; n++) begin
      realtime to_core;
      realtime to_fab;
      to_core = last_core_edge + core_period - $realtime;
      to_fab = last_fab_edge + fab_period - $realtime;
      if ((to_core > 0.008 || to_core < -0.008) && (to_fab > 0.008 || to_fab < -0.008) &&
          $realtime - last_core_edge > 0.008 && $realtime - last_fab_edge > 0.008)
        return;
      #0.017;
    end
  endtask

  // pin low at the minimum length, then the ports must come back in time
  task automatic core_reset_pulse(string what, bit also_fab, real fab_skew);
    realtime fall;
    clear_of_edges();
    fall = $realtime;
    rst_core_n = 1'b0;
    if (also_fab) begin
      if (fab_skew > 0.0)
        #(fab_skew);
      clear_of_edges();
      rst_fab_n = 1'b0;
    end
    wait_core(5);
    traffic_pct = 0;
    req_queue.delete();
    void'(request(rst_vm.vmid, rst_ctx[0].asid, rst_pool[0].va));
    foreach (vms[i])
      void'(vm_set(vms[i].entry, 1'b1, vms[i].vmid, vms[i].root));
    #(fall + reset_length - $realtime);
    clear_of_edges();
    rst_core_n = 1'b1;
    if (also_fab) begin
      #(fab_skew > 0.0 ? fab_skew : 0.3);
      clear_of_edges();
      rst_fab_n = 1'b1;
    end
    wait_ready(410, what);
    wait_core(2);
    if (first_accept_after_reset != first_ready_after_reset)
      fail($sformatf("%s: first request accepted at %0d, xlt_req_ready first high at %0d", what,
                     first_accept_after_reset, first_ready_after_reset));
    foreach (ctxs[i])
      void'(ctx_set(ctxs[i].entry, 1'b1, ctxs[i].vm.vmid, ctxs[i].asid, ctxs[i].root));
    foreach (vms[i])
      void'(inv_s2_vm(vms[i].vmid));
    sync_and_wait(3000, what);
  endtask

  // five pages in every leaf set, filled one set position at a time, then the first page asked again
  bit [47:0] way_ipa[3];

  function automatic bit [47:0] way_va(int k, int set);
    return 48'h0000_6000_0000 + 48'(k) * 48'h10_0000 + 48'(set) * 48'h1000;
  endfunction

  task automatic way_setup();
    foreach (way_ipa[b]) begin
      way_ipa[b] = model.alloc_ipa(2);
      map_s2(rst_vm, way_ipa[b], 2, model.random_pa(2), 3'b111);
    end
    for (int k = 0; k < 5; k++)
      for (int set = 0; set < 256; set++)
        map_s1(rst_ctx[0], way_va(k, set), 3, way_ipa[k / 2] + 48'(k % 2) * 48'h10_0000 + 48'(set) * 48'h1000,
               3'b111, 0);
  endtask

  task automatic way_round(string what, output bit missed[256]);
    longint serials[256];
    int     count;
    for (int k = 0; k < 5; k++) begin
      for (int set = 0; set < 256; set++)
        void'(ask(rst_ctx[0], way_va(k, set)));
      wait_idle(20000, what);
    end
    for (int set = 0; set < 256; set++)
      serials[set] = ask(rst_ctx[0], way_va(0, set));
    wait_idle(20000, what);
    count = 0;
    for (int set = 0; set < 256; set++) begin
      missed[set] = !latency_of.exists(serials[set]) || latency_of[serials[set]] > 8;
      if (missed[set])
        count++;
    end
    $display("PHASE %s: the first page of a set missed after a fifth fill in %0d of 256 sets", what, count);
  endtask

  task automatic test_rst_core();
    int e;
    bit first_missed[256];
    bit again_missed[256];
    reset_setup();
    way_setup();
    reset_length = 16.0 * fab_period + 0.05;
    power_on();
    configure("rst_core configuration");
    traffic_pool = rst_pool;

    // the same fills after each core reset must replace the same ways
    e = errors;
    core_reset_pulse("case_reset_replacement, first reset", 1'b0, 0.0);
    way_round("case_reset_replacement after the first reset", first_missed);
    core_reset_pulse("case_reset_replacement, second reset", 1'b0, 0.0);
    way_round("case_reset_replacement after the second reset", again_missed);
    for (int set = 0; set < 256; set++)
      if (first_missed[set] != again_missed[set]) begin
        fail($sformatf("case_reset_replacement: in set %02h the first page %s after the first reset and %s after the second",
                       set, first_missed[set] ? "missed" : "hit", again_missed[set] ? "missed" : "hit"));
        break;
      end
    case_result("case_reset_replacement, replacement after a core reset as after the one before", e);

    // mid-traffic at random phases, some with slow fabric answers outstanding
    for (int k = 0; k < 6; k++) begin
      string name;
      bit    slow;
      e = errors;
      slow = k >= 3;
      fab_delay_min = slow ? 250 : 1;
      fab_delay_max = slow ? 700 : 20;
      name = $sformatf("rst_core_n alone in mid-traffic%s, phase %0d ps", slow ? " with slow fabric answers (R8)" : "",
                       k * 173 % 1111);
      traffic_pct = 80;
      churn(300 + 100 * k);
      wait_core(1);
      #(real'(k * 173 % 1111) / 1000.0);
      core_reset_pulse(name, 1'b0, 0.0);
      fab_delay_min = 1;
      fab_delay_max = 20;
      traffic_pct = 80;
      wait_core(300);
      traffic_pct = 0;
      wait_idle(8000, name);
      case_result(name, e);
    end
    fab_delay_min = 1;
    fab_delay_max = 12;

    // R7: asserted in each cycle of a walk answer crossing to the core clock
    for (int k = 0; k < 10; k++) begin
      string  name;
      longint prior;
      e = errors;
      name = $sformatf("R7 rst_core_n %0.2f ns after a walk answer", real'(k) * 0.37);
      traffic_pct = 30;
      void'(inv_s1(rst_vm.vmid, rst_ctx[k % 2].asid, 1'b0, 1'b1, 48'h0));
      void'(sync());
      wait_core(40);
      prior = fab_answers;
      while (fab_answers == prior)
        @(posedge clk_fab);
      #(real'(k) * 0.37);
      core_reset_pulse(name, 1'b0, 0.0);
      traffic_pct = 30;
      wait_core(100);
      traffic_pct = 0;
      wait_idle(6000, name);
      case_result(name, e);
    end
  endtask

  task automatic fab_reset_pulse();
    clear_of_edges();
    rst_fab_n = 1'b0;
    #(reset_length);
    clear_of_edges();
    rst_fab_n = 1'b1;
  endtask

  task automatic test_rst_fab();
    int      e;
    page_ref hot[$];
    reset_setup();
    reset_length = 16.0 * fab_period + 0.05;
    power_on();
    configure("rst_fab configuration");
    traffic_pool = rst_pool;
    fab_delay_min = 1;
    fab_delay_max = 10;

    // mid-traffic at varied phases; hits keep flowing through the reset
    for (int k = 0; k < 4; k++) begin
      string  name;
      longint prior;
      e = errors;
      name = $sformatf("rst_fab_n alone in mid-traffic, phase %0d ps", k * 311 % 1333);
      traffic_pool = rst_pool;
      traffic_pct = 60;
      churn(300);
      traffic_pct = 0;
      wait_idle(6000, name);
      hot.delete();
      for (int h = 0; h < 24; h++) begin
        hot.push_back(rst_pool[h]);
        void'(request(rst_pool[h].vmid, rst_pool[h].asid, rst_pool[h].va));
      end
      wait_idle(3000, name);
      for (int h = 0; h < 6; h++)
        void'(request(rst_pool[100 + 17 * h].vmid, rst_pool[100 + 17 * h].asid, rst_pool[100 + 17 * h].va));
      traffic_pool = hot;
      traffic_pct = 100;
      wait_core(12);
      #(real'(k * 311 % 1333) / 1000.0);
      prior = responses;
      fab_reset_pulse();
      if (responses == prior)
        fail($sformatf("%s: no response while the fabric side was in reset", name));
      $display("PHASE %s: %0d responses during the reset", name, responses - prior);
      traffic_pool = rst_pool;
      traffic_pct = 60;
      wait_core(200);
      traffic_pct = 0;
      wait_idle(6000, name);
      case_result(name, e);
    end

    // R7: asserted in each cycle of a transfer between the clocks, both directions
    for (int k = 0; k < 24; k++) begin
      string  name;
      longint prior;
      e = errors;
      traffic_pool = rst_pool;
      traffic_pct = 30;
      void'(inv_s1(rst_vm.vmid, rst_ctx[k % 2].asid, 1'b0, 1'b1, 48'h0));
      void'(sync());
      wait_core(40);
      if (k < 12) begin
        name = $sformatf("R7 rst_fab_n %0.2f ns after a walk answer", real'(k) * 0.37);
        prior = fab_answers;
        while (fab_answers == prior)
          @(posedge clk_fab);
        #(real'(k) * 0.37);
      end else begin
        name = $sformatf("R7 rst_fab_n %0.2f ns after a miss is accepted", real'(k - 12) * 1.23);
        prior = requests_accepted;
        while (requests_accepted == prior)
          @(posedge clk_core);
        #(real'(k - 12) * 1.23);
      end
      fab_reset_pulse();
      wait_core(60);
      traffic_pct = 0;
      wait_idle(6000, name);
      case_result(name, e);
    end

    // reads accepted while the reset is being synchronised
    begin
      longint  before_reset;
      longint  before_reads;
      realtime fall;
      e = errors;
      traffic_pool = rst_pool;
      traffic_pct = 30;
      void'(inv_s1(rst_vm.vmid, 16'h0, 1'b1, 1'b1, 48'h0));
      void'(sync());
      walk_ready_pct = 0;
      wait_fab(2);
      while (!walk_req_valid)
        @(posedge clk_fab);
      #0.2;
      clear_of_edges();
      before_reset = reads_in_reset;
      fall = $realtime;
      rst_fab_n = 1'b0;
      walk_ready_force = 1'b1;
      wait_fab(4);
      walk_ready_force = 1'b0;
      walk_ready_pct = 100;
      #(fall + reset_length - $realtime);
      clear_of_edges();
      rst_fab_n = 1'b1;
      before_reads = reads_total;
      wait_fab(2);
      while (reads_total == before_reads)
        @(posedge clk_fab);
      $display("PHASE case_read_during_fab_reset: %0d reads accepted in reset, first read %0d fabric cycles after release",
               reads_in_reset - before_reset, fab_high_edges);
      if (reads_in_reset == before_reset)
        fail("case_read_during_fab_reset: no read was taken while the reset was being synchronised");
      wait_core(200);
      traffic_pct = 0;
      wait_idle(6000, "case_read_during_fab_reset");
      case_result("case_read_during_fab_reset, walks resume", e);
    end
  endtask

  task automatic test_rst_both();
    int e;
    random_setup(40);
    reset_length = 16.0 * fab_period + 0.05;
    fab_delay_max = 40;
    rsp_ready_pct = 90;
    walk_ready_pct = 90;
    rst_vm = rnd_vm[0];
    rst_ctx[0] = rnd_ctx[0];
    rst_ctx[1] = rnd_ctx[1];
    rst_pool = rnd_pool;
    power_on();
    configure("rst_both configuration");
    for (int k = 0; k < 6; k++) begin
      string name;
      real   skew;
      e = errors;
      skew = real'($urandom_range(0, 2000)) / 1000.0;
      name = $sformatf("both resets, rst_fab_n %0.3f ns after rst_core_n", skew);
      traffic_pool = rnd_pool;
      traffic_pct = 70;
      for (int s = 0; s < 3; s++) begin
        wait_core($urandom_range(50, 300));
        random_step();
      end
      #(real'($urandom_range(0, 1332)) / 1000.0);
      core_reset_pulse(name, 1'b1, skew);
      traffic_pool = rnd_pool;
      traffic_pct = 70;
      wait_core(200);
      traffic_pct = 0;
      wait_idle(8000, name);
      case_result(name, e);
    end
    random_final("rst_both");
  endtask

  // ---------------------------------------------------------------------------
  // sweep_cost: sweep and walk answer timing, with and without a stream of hits

  task automatic test_sweep_cost();
    vm_env     a;
    vm_env     b;
    ctx_env    a1;
    ctx_env    a2;
    ctx_env    b1;
    page_ref   pool[$];
    page_ref   few[$];
    page_ref   full[$];
    page_ref   block[$];
    page_ref   fourth[$];
    page_ref   walkers[$];
    bit [63:0] walker_leaf[$];
    page_ref   s1_walkers[$];
    bit [63:0] s1_walker_leaf[$];
    page_ref   s1_warm[$];
    bit        pool_set[256];
    bit [47:0] s2_block;
    bit [47:0] s2_page;
    string     cases[$];
    longint    figure[string];
    bit        monitor;
    longint    fab_answer_at[bit [63:0]];
    int        fab_reads;

    a = make_vm(0, 16'h0A11);
    b = make_vm(1, 16'h0B22);
    a1 = make_ctx(a, 0, 16'h0001);
    a2 = make_ctx(a, 1, 16'h0002);
    b1 = make_ctx(b, 2, 16'h0001);

    // build the hit stream from 16 pages of VM B, one in each of 16 sets
    for (int n = 0; n < 16; n++) begin
      bit [47:0] va;
      va = 48'h0000_5000_0000 + 48'(n) * 48'h1_1000;
      void'(map_page(b1, va, 3'b111, 3'b111, 0));
      pool.push_back(page_of(b1, va));
      pool_set[va[19:12]] = 1'b1;
    end

    // map a few entries of ASID 1 in sets 0 to 15
    for (int n = 0; n < 16; n++) begin
      bit [47:0] va;
      va = 48'h0000_1000_0000 + 48'(n) * 48'h1000;
      void'(map_page(a1, va, 3'b111, 3'b111, 0));
      few.push_back(page_of(a1, va));
    end

    // One 1 GiB stage-2 block of VM A carries both the full cache and the 768 translations. Stage 1 maps
    // 4 KiB pages into it, so every entry is 4 KiB and two VAs of one set never share an entry.
    s2_block = model.alloc_ipa(1);
    map_s2(a, s2_block, 1, model.random_pa(1), 3'b111);
    s2_page = s2_block + 48'h2005_5000;

    // fill every way that the hit stream leaves free
    for (int k = 0; k < 4; k++)
      for (int set = 0; set < 256; set++) begin
        bit [47:0] va;
        if (k == 3 && pool_set[set])
          continue;
        va = 48'h0000_8000_0000 + 48'(k) * 48'h10_0000 + 48'(set) * 48'h1000;
        map_s1(a1, va, 3, s2_block + 48'(k) * 48'h10_0000 + 48'(set) * 48'h1000, 3'b111, 0);
        full.push_back(page_of(a1, va));
      end

    // Map 768 translations through the block, three in every set. Their final IPAs cover every IPA[19:12], so the
    // stage-2 walk cache flags every set and the first pass of the INV_S2 visits all 256 sets, as the second
    // does through the 1 GiB bucket row.
    for (int n = 0; n < 768; n++) begin
      bit [47:0] va;
      va = 48'h0000_9000_0000 + 48'(n) * 48'h1000;
      map_s1(a2, va, 3, s2_block + 48'h2000_0000 + 48'(n) * 48'h1000, 3'b111, 0);
      block.push_back(page_of(a2, va));
    end

    // fill the fourth way with VM B where the hit stream leaves it free
    for (int set = 0; set < 256; set++) begin
      bit [47:0] va;
      if (pool_set[set])
        continue;
      va = 48'h0000_5400_0000 + 48'(set) * 48'h1000;
      void'(map_page(b1, va, 3'b111, 3'b111, 0));
      fourth.push_back(page_of(b1, va));
    end

    // map four runs of 48 walk pages, each run in sets of its own
    for (int n = 0; n < 4 * 48; n++) begin
      bit [47:0] va;
      bit [47:0] ipa;
      va = 48'h0000_5800_0000 + 48'((n / 48) * 64 + n % 48) * 48'h1000;
      ipa = map_page(b1, va, 3'b111, 3'b111, 0);
      walkers.push_back(page_of(b1, va));
      walker_leaf.push_back(model.peek(s2_desc(b, ipa, 3)));
    end

    // Map 192 pages of VM A's first context into one level-3 table, with final IPAs inside the 1 GiB stage-2
    // block: 96 to measure and 96 to walk first. The stage-2 walk cache holds the block in the set of the IPA
    // that was walked, so warm page n has the IPA bits [19:12] of measured page n. Once the warm pages have been
    // walked, the table's level-2 descriptor is in the stage-1 walk cache and the block in every measured
    // page's stage-2 set, so each measured walk reads only its stage-1 leaf descriptor and then finds its final
    // IPA in the stage-2 walk cache.
    for (int n = 0; n < 192; n++) begin
      bit [47:0] va;
      va = 48'h0000_A000_0000 + 48'(n) * 48'h1000;
      map_s1(a1, va, 3, s2_block + 48'h3000_0000 + 48'(n / 96) * 48'h10_0000 + 48'(n % 96) * 48'h1000, 3'b111, 0);
      if (n < 96) begin
        s1_walkers.push_back(page_of(a1, va));
        s1_walker_leaf.push_back(model.peek(s1_desc(a1, va, 3)));
      end else begin
        s1_warm.push_back(page_of(a1, va));
      end
    end

    power_on();
    configure("sweep_cost configuration");
    foreach (pool[i])
      void'(request(pool[i].vmid, pool[i].asid, pool[i].va));
    wait_idle(4000, "hit stream warm");
    $display("PHASE hit stream of %0d pages warm at cycle %0d", pool.size(), core_cycle);

    // Each case runs with the hit stream and then without it. The stream reaches only VM B, so the sweep
    // meets no fill or walk. Visits and matched sets follow from how the case is built.
    cases = '{"one_va_1_set", "one_va_4_sets", "one_asid_none", "one_asid_few", "all_asid_full", "s2_vm_full",
              "s2_page_768", "s2_page_full"};
    foreach (cases[i])
      for (int pass = 0; pass < 2; pass++) begin
        bit        hits;
        string     mode;
        page_ref   warm[$];
        int        visits;
        int        matched;
        int        inv_id;
        bit [23:0] token;
        longint    reads_before;
        longint    missed;
        longint    closed[$];
        int        gaps[int];
        string     gap_text;
        longint    window;
        longint    accepted;
        longint    from_inv;
        longint    from_sync;
        int        e;

        e = errors;
        hits = pass == 0;
        mode = hits ? "hits" : "no_hits";

        // fill what the case invalidates
        case (cases[i])
          "one_asid_few":  warm = few;
          "all_asid_full": warm = full;
          "s2_vm_full":    warm = full;
          "s2_page_768":   warm = block;
          "s2_page_full": begin
            warm = block;
            foreach (fourth[k])
              warm.push_back(fourth[k]);
          end
          default:         warm.delete();
        endcase
        foreach (warm[k])
          void'(request(warm[k].vmid, warm[k].asid, warm[k].va));
        wait_idle(60000, {cases[i], " fill"});

        // A second pass that reads the fabric shows that the cache did not hold every page.
        reads_before = reads_total;
        foreach (warm[k])
          void'(request(warm[k].vmid, warm[k].asid, warm[k].va));
        foreach (pool[k])
          void'(request(pool[k].vmid, pool[k].asid, pool[k].va));
        wait_idle(6000, {cases[i], " fill check"});
        missed = reads_total - reads_before;
        if (missed != 0)
          $display("NOTE %s: %0d fabric reads on the second pass over the cached pages", cases[i], missed);

        case (cases[i])
          "one_va_1_set": begin
            visits = 1;
            matched = 0;
          end
          "one_va_4_sets": begin
            visits = 4;
            matched = 0;
          end
          "one_asid_none": begin
            visits = 256;
            matched = 0;
          end
          "one_asid_few": begin
            visits = 256;
            matched = few.size();
          end
          "all_asid_full", "s2_vm_full": begin
            visits = 256;
            matched = 256;
          end
          default: begin
            visits = 512;
            matched = 256;
          end
        endcase

        // start the stream, then the invalidation and its SYNC
        traffic_pool = pool;
        traffic_pct = hits ? 100 : 0;
        wait_core(64);
        reads_before = reads_total;
        case (cases[i])
          "one_va_1_set":  inv_id = inv_s1(a.vmid, a2.asid, 1'b0, 1'b0, 48'h0000_0000_0000);
          "one_va_4_sets": inv_id = inv_s1(a.vmid, a2.asid, 1'b0, 1'b0, 48'h0000_C040_1000);
          "one_asid_none": inv_id = inv_s1(a.vmid, a2.asid, 1'b0, 1'b1, 48'h0);
          "one_asid_few":  inv_id = inv_s1(a.vmid, a1.asid, 1'b0, 1'b1, 48'h0);
          "all_asid_full": inv_id = inv_s1(a.vmid, 16'h0, 1'b1, 1'b1, 48'h0);
          "s2_vm_full":    inv_id = inv_s2_vm(a.vmid);
          default:         inv_id = inv_s2(a.vmid, s2_page);
        endcase
        token = sync();

        // Sample on the falling edge, where xlt_req_ready holds its value for the coming rising edge.
        window = 0;
        accepted = 0;
        while (!sync_done_cycle.exists(token) && window < 40000) begin
          @(negedge clk_core);
          if (!packet_done_cycle.exists(inv_id))
            continue;
          window++;
          if (!xlt_req_ready)
            closed.push_back(window);
          else if (xlt_req_valid)
            accepted++;
        end
        traffic_pct = 0;
        if (!sync_done_cycle.exists(token)) begin
          fail($sformatf("%s %s: SYNC not complete %0d cycles after the invalidation", cases[i], mode, window));
          continue;
        end
        wait_idle(4000, {cases[i], " drain"});
        if (reads_total != reads_before)
          $display("NOTE %s %s: %0d fabric reads during the sweep, so a walk competed", cases[i], mode,
                   reads_total - reads_before);

        // report the case
        from_inv = sync_done_cycle[token] - packet_done_cycle[inv_id];
        from_sync = sync_done_cycle[token] - sync_accept_cycle[token];
        figure[{cases[i], ".", mode, ".from_inv"}] = from_inv;
        figure[{cases[i], ".", mode, ".from_sync"}] = from_sync;
        figure[{cases[i], ".", mode, ".closed"}] = closed.size();
        for (int k = 1; k < closed.size(); k++) begin
          int gap;
          gap = int'(closed[k] - closed[k - 1]);
          gaps[gap] = gaps.exists(gap) ? gaps[gap] + 1 : 1;
        end
        gap_text = "";
        foreach (gaps[gap])
          gap_text = {gap_text, $sformatf(" %0d x%0d", gap, gaps[gap])};
        $display("RESULT %s %s: INV to SYNC done %0d cycles, SYNC accepted to done %0d cycles (%0d visits, %0d with a match)",
                 cases[i], mode, from_inv, from_sync, visits, matched);
        if (hits)
          $display("RESULT %s %s: xlt_req_ready low %0d cycles (%0.2f a visit, %0d expected at one a leaf access), %0d hits accepted in %0d cycles",
                   cases[i], mode, closed.size(), real'(closed.size()) / real'(visits), visits + matched, accepted,
                   window);
        if (hits && gap_text != "")
          $display("RESULT %s %s: cycles between closed cycles:%s", cases[i], mode, gap_text);
        if (hits && accepted + closed.size() != window)
          $display("NOTE %s %s: %0d cycles neither accepted a hit nor were closed", cases[i], mode,
                   window - accepted - closed.size());
        case_result({"sweep_cost ", cases[i], " ", mode}, e);
      end

    // derive the cost of a visited set from cases that differ only in visits or matches
    for (int pass = 0; pass < 2; pass++) begin
      string mode;
      real   one_set;
      real   slope;
      real   match_extra;
      mode = pass == 0 ? "hits" : "no_hits";
      one_set = real'(figure[{"one_va_4_sets.", mode, ".from_inv"}]
                      - figure[{"one_va_1_set.", mode, ".from_inv"}]) / 3.0;
      slope = real'(figure[{"one_asid_none.", mode, ".from_inv"}]
                    - figure[{"one_va_1_set.", mode, ".from_inv"}]) / 255.0;
      match_extra = real'(figure[{"all_asid_full.", mode, ".from_inv"}]
                          - figure[{"one_asid_none.", mode, ".from_inv"}]) / 256.0;
      $display("RESULT per visited set %s: %0.2f cycles with no match (4 sets against 1, in one group), %0.2f over 255 more sets in 16 groups",
               mode, one_set, slope);
      $display("RESULT per visited set %s: %0.2f cycles more with a match (256 matched sets against none), so %0.2f with a match",
               mode, match_extra, one_set + match_extra);
    end

    // time walk answers from the fabric's answer to the walk's last read
    $display("PHASE walk answers at cycle %0d", core_cycle);
    monitor = 1'b1;
    fork
      while (monitor) begin
        @(posedge clk_fab);
        if (walk_req_valid && walk_req_ready)
          fab_reads++;
        if (walk_rsp_valid && walk_rsp_ready && fab_answer_at.exists(walk_rsp_data) && fab_answer_at[walk_rsp_data] < 0)
          fab_answer_at[walk_rsp_data] = core_cycle;
      end
    join_none

    // Passes 0 to 3 end each walk on its final IPA's stage-2 leaf; passes 4 and 5, under hits, end it on its
    // stage-1 leaf, after which the walk probes the stage-2 walk cache for its final IPA.
    for (int pass = 0; pass < 6; pass++) begin
      bit        hits;
      bit        s1_last;
      int        burst;
      string     mode;
      longint    lowest;
      longint    highest;
      longint    total;
      int        count;
      int        reads_low;
      int        reads_high;
      int        patterns[string];
      int        e;

      e = errors;
      s1_last = pass >= 4;
      hits = s1_last || pass % 2 == 0;
      burst = pass < 2 || pass == 4 ? 1 : 6;
      mode = {hits ? "hits" : "no_hits", burst == 1 ? " one walk at a time" : " six walks at once",
              s1_last ? ", stage-1 leaf last" : ""};
      lowest = 1 << 30;
      highest = 0;
      total = 0;
      count = 0;
      reads_low = 1 << 30;
      reads_high = 0;
      traffic_pool = pool;
      traffic_pct = hits ? 100 : 0;
      wait_core(64);
      if (pass == 4) begin
        foreach (s1_warm[k]) begin
          longint warm;
          warm = request(s1_warm[k].vmid, s1_warm[k].asid, s1_warm[k].va);
          wait_answer(warm, 4000, "walk answers: the walks that fill the walk caches");
        end
        wait_core(40);
      end

      for (int round = 0; round < 48 / burst; round++) begin
        longint    serial[$];
        bit [63:0] leaf[$];
        longint    closed[$];
        bit        done;
        int        n;
        int        reads_at;

        reads_at = fab_reads;
        // In passes 0 to 3 every page is new, so each walk reads its final IPA's stage-2 leaf last.
        for (int k = 0; k < burst; k++) begin
          int w;
          if (s1_last) begin
            w = (pass - 4) * 48 + round * burst + k;
            leaf.push_back(s1_walker_leaf[w]);
            fab_answer_at[leaf[k]] = -1;
            serial.push_back(request(s1_walkers[w].vmid, s1_walkers[w].asid, s1_walkers[w].va));
          end else begin
            w = pass * 48 + round * burst + k;
            leaf.push_back(walker_leaf[w]);
            fab_answer_at[leaf[k]] = -1;
            serial.push_back(request(walkers[w].vmid, walkers[w].asid, walkers[w].va));
          end
        end

        done = 1'b0;
        n = 0;
        while (!done && n < 4000) begin
          @(negedge clk_core);
          n++;
          if (burst == 1 && fab_answer_at[leaf[0]] >= 0 && !answers.exists(serial[0]) && !xlt_req_ready)
            closed.push_back(core_cycle - fab_answer_at[leaf[0]]);
          done = 1'b1;
          foreach (serial[k])
            if (!answers.exists(serial[k]))
              done = 1'b0;
        end
        if (!done) begin
          fail($sformatf("walk answers %s: no response within %0d cycles", mode, n));
          break;
        end
        if (burst == 1) begin
          reads_low = fab_reads - reads_at < reads_low ? fab_reads - reads_at : reads_low;
          reads_high = fab_reads - reads_at > reads_high ? fab_reads - reads_at : reads_high;
        end

        foreach (serial[k]) begin
          longint latency;
          if (fab_answer_at[leaf[k]] < 0) begin
            $display("NOTE walk answers %s: no fabric answer seen for the last read of walk %0d", mode, k);
            continue;
          end
          latency = answered_at[serial[k]] - fab_answer_at[leaf[k]];
          lowest = latency < lowest ? latency : lowest;
          highest = latency > highest ? latency : highest;
          total += latency;
          count++;
        end

        // With one walk, the closed cycles show the fill's read and write, then any hold for the answer.
        if (burst == 1 && hits) begin
          string text;
          text = "";
          foreach (closed[k])
            text = {text, $sformatf(" +%0d", closed[k])};
          text = {text, $sformatf(", response at +%0d", answered_at[serial[0]] - fab_answer_at[leaf[0]])};
          patterns[text] = patterns.exists(text) ? patterns[text] + 1 : 1;
        end
        wait_core(40);
      end
      traffic_pct = 0;
      wait_idle(4000, "walk answers");
      $display("RESULT walk answer latency %s: min %0d max %0d mean %0.1f cycles over %0d walks", mode, lowest,
               highest, real'(total) / real'(count > 0 ? count : 1), count);
      if (burst == 1)
        $display("RESULT walk answer reads %s: %0d to %0d reads a walk", mode, reads_low, reads_high);
      foreach (patterns[text])
        $display("RESULT walk answer %s: closed cycles after the fabric answer at%s, in %0d walks", mode, text,
                 patterns[text]);
      case_result({"sweep_cost walk answers ", mode}, e);
    end
    monitor = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // table writes meeting the table lookups of walks

  // Map the pages of a round in both contexts, and in W's stage 2 give every table IPA its PA under V and every
  // final IPA another page, so that a walk of V through W's root reads the same stage-1 tables to other leaves.
  task automatic race_pages(vm_env v, vm_env w, ctx_env a, ctx_env b, bit [47:0] base, int count,
                            output bit [47:0] vas[$]);
    vas.delete();
    for (int k = 0; k < count; k++) begin
      bit [47:0] va;
      va = base + 48'(k) * 48'h1000;
      map_s2(w, map_page(a, va, 3'b111, 3'b111, 0), 3, model.random_pa(3), 3'b111);
      map_s2(w, map_page(b, va, 3'b111, 3'b111, 0), 3, model.random_pa(3), 3'b111);
      vas.push_back(va);
    end
  endtask

  function automatic void mirror_tables(vm_env v, vm_env w, bit [47:0] first, bit [47:0] last);
    for (bit [47:0] ipa = first; ipa < last; ipa += 48'h1000) begin
      step_t t;
      t = model.s2_walk(v.root, ipa);
      if (t.fault == FAULT_NONE)
        map_s2(w, ipa, 3, {t.page, 12'h0}, 3'b110);
    end
  endfunction

  // In each round the walks of (V, a) wait for the end of a sweep that they match, while a table write waits
  // behind another invalidation for about the same edge. Variants 0 to 3 take the key away, 4 and 5 swap two
  // entries.
  task automatic table_race_round(vm_env v, vm_env w, ctx_env a, ctx_env b, bit [47:0] vas[$], int variant,
                                  int gap_pct, string name);
    longint    serials[$];
    answer_t   own[$];
    answer_t   other[$];
    bit [23:0] token;
    int        first;
    int        e;
    int        counts[3];
    e = errors;
    counts = '{0, 0, 0};

    // write the starting tables and clear V from the caches
    void'(vm_set(0, 1'b1, v.vmid, v.root));
    void'(vm_set(1, 1'b1, w.vmid, w.root));
    void'(ctx_set(0, 1'b1, v.vmid, a.asid, a.root));
    void'(ctx_set(1, 1'b1, v.vmid, b.asid, b.root));
    void'(inv_s2_vm(v.vmid));
    sync_and_wait(6000, name);
    foreach (vas[k]) begin
      own.push_back(model.translate_from(v.root, a.root, vas[k]));
      if (variant == 2 || variant == 3 || variant == 4)
        other.push_back(model.translate_from(w.root, a.root, vas[k]));
      else
        other.push_back(model.translate_from(v.root, b.root, vas[k]));
    end

    // start a long sweep and queue an invalidation behind it
    first = inv_s1(v.vmid, a.asid, 1'b0, 1'b1, 48'h0);
    void'(inv_s2_vm(w.vmid));
    wait_packet(first, 2000, name);
    wait_core(50);
    foreach (vas[k])
      serials.push_back(ask(a, vas[k]));

    // queue the table write behind it
    cmd_gap_pct = gap_pct;
    case (variant)
      0: void'(ctx_set(0, 1'b1, v.vmid, b.asid, b.root));
      1: void'(ctx_set(0, 1'b0, v.vmid, b.asid, b.root));
      2: void'(vm_set(0, 1'b1, w.vmid, w.root));
      3: void'(vm_set(0, 1'b0, v.vmid, w.root));
      4: begin
        void'(vm_set(0, 1'b1, w.vmid, w.root));
        void'(vm_set(1, 1'b1, v.vmid, v.root));
      end
      default: begin
        void'(ctx_set(0, 1'b1, v.vmid, b.asid, b.root));
        void'(ctx_set(1, 1'b1, v.vmid, a.asid, a.root));
      end
    endcase
    if (variant == 2 || variant == 3 || variant == 4) begin
      void'(inv_s2_vm(w.vmid));
      void'(inv_s2_vm(v.vmid));
    end else begin
      void'(inv_s1(v.vmid, a.asid, 1'b0, 1'b1, 48'h0));
      void'(inv_s1(v.vmid, b.asid, 1'b0, 1'b1, 48'h0));
    end
    token = sync();
    wait_sync(token, 12000, name);
    cmd_gap_pct = 0;

    // compare each answer with both roots
    foreach (serials[k]) begin
      answer_t got;
      wait_answer(serials[k], 4000, name);
      if (!answers.exists(serials[k]))
        continue;
      got = answers[serials[k]];
      if (got == own[k])
        counts[0]++;
      else if (got.fault == FAULT_CFG)
        counts[1]++;
      if (got == other[k] && got != own[k]) begin
        counts[2]++;
        fail($sformatf("%s: vmid %04h asid %04h va %h answered at cycle %0d with %s, the translation through the root of another key",
                       name, v.vmid, a.asid, vas[k], answered_at[serials[k]], answer_text(got)));
      end
    end
    $display("PHASE %s: %0d answers through the own roots, %0d fault 3, %0d through another key's root", name,
             counts[0], counts[1], counts[2]);

    // ask the same pages after the SYNC
    foreach (vas[k])
      void'(ask(a, vas[k]));
    wait_idle(6000, name);
    case_result(name, e);
  endtask

  task automatic test_table_race();
    vm_env     v;
    vm_env     w;
    ctx_env    a;
    ctx_env    b;
    bit [47:0] first_table;
    bit [47:0] pages[$][$];
    string     variant_name[6] = '{"CTX_SET gives entry 0 of (V, a) to (V, b)",
                                   "CTX_SET clears entry 0 of (V, a), root field of b",
                                   "VM_SET gives entry 0 of V to W",
                                   "VM_SET clears entry 0 of V, root field of W",
                                   "VM_SET swaps entries 0 and 1 of V and W",
                                   "CTX_SET swaps entries 0 and 1 of (V, a) and (V, b)"};

    v = make_vm(0, 16'h0A11);
    w = make_vm(1, 16'h0B22);
    first_table = model.next_table_ipa;
    a = make_ctx(v, 0, 16'h0001);
    b = make_ctx(v, 1, 16'h0002);
    for (int round = 0; round < 24; round++) begin
      bit [47:0] vas[$];
      race_pages(v, w, a, b, 48'h0000_2000_0000 + 48'(round) * 48'h20_0000, round % 12 < 6 ? 4 : 6, vas);
      pages.push_back(vas);
    end
    mirror_tables(v, w, first_table, model.next_table_ipa);
    power_on();

    // Move the write against the restarted lookups by the number of walks and by random gaps between beats.
    for (int round = 0; round < 24; round++) begin
      string beats;
      beats = "beats back to back";
      if (round >= 12)
        beats = "random gaps between beats";
      table_race_round(v, w, a, b, pages[round], round % 6, round < 12 ? 0 : 50,
                       $sformatf("case_table_write_race, %s, %0d walks, %s", variant_name[round % 6],
                                 pages[round].size(), beats));
    end
  endtask

  // ---------------------------------------------------------------------------
  // walks that an invalidation meets as their last request leaves

  // After its response, a walk with no request left must issue no read. Count reads until well after the SYNC.
  task automatic quiet_after(longint serial, bit [23:0] token, string name, output int extra);
    longint reads_then;
    extra = 0;
    wait_answer(serial, 4000, name);
    reads_then = reads_total;
    wait_sync(token, 6000, name);
    wait_core(300);
    extra = int'(reads_total - reads_then);
    if (extra != 0)
      fail($sformatf("%s: %0d descriptor reads after the response, with no request outstanding", name, extra));
  endtask

  task automatic test_walk_release();
    vm_env     v;
    ctx_env    c;
    int        e;
    int        extra;
    int        worst;
    bit [47:0] fault_va[$];
    bit [47:0] full_va[$];
    bit [47:0] full_ipa[$];

    v = make_vm(0, 16'h0A11);
    c = make_ctx(v, 0, 16'h0001);
    for (int k = 0; k < 48; k++) begin
      fault_va.push_back(48'h0000_4000_0000 + 48'(k) * 48'h1000);
      void'(map_page(c, fault_va[k], 3'b111, 3'b111, 0));
    end
    for (int k = 0; k < 96; k++) begin
      full_va.push_back((48'(k + 32) << 39) | 48'h0000_0246_8000);
      full_ipa.push_back(map_page(c, full_va[k], 3'b111, 3'b111, 0));
    end
    fab_delay_min = 1;
    fab_delay_max = 3;
    power_on();

    // fault 3 walks meeting the table writes and INV_S2_VM
    e = errors;
    worst = 0;
    for (int round = 0; round < 48; round++) begin
      int        offset;
      longint    serial;
      bit [23:0] token;
      offset = round % 24 - 4;
      if (offset < 0) begin
        serial = ask(c, fault_va[round]);
        wait_core(-offset);
      end
      void'(vm_set(v.entry, 1'b1, v.vmid, v.root));
      void'(ctx_set(c.entry, 1'b1, v.vmid, c.asid, c.root));
      void'(inv_s2_vm(v.vmid));
      token = sync();
      if (offset >= 0) begin
        wait_core(offset);
        serial = ask(c, fault_va[round]);
      end
      quiet_after(serial, token, $sformatf("case_release_after_fault, request %0d cycles after the packets", offset),
                  extra);
      if (extra > worst)
        worst = extra;

      // empty the tables again
      void'(vm_set(v.entry, 1'b0, v.vmid, v.root));
      void'(ctx_set(c.entry, 1'b0, v.vmid, c.asid, c.root));
      sync_and_wait(6000, "case_release_after_fault");
      if (round % 8 == 7)
        $display("PHASE case_release_after_fault: %0d rounds, at most %0d reads after a response", round + 1, worst);
    end
    case_result("case_release_after_fault, no read once a walk that faulted has answered", e);

    // invalidate the final IPA of a full walk as it answers
    void'(vm_set(v.entry, 1'b1, v.vmid, v.root));
    void'(ctx_set(c.entry, 1'b1, v.vmid, c.asid, c.root));
    void'(inv_s2_vm(v.vmid));
    sync_and_wait(6000, "case_release_after_last_read");
    e = errors;
    worst = 0;
    for (int round = 0; round < 96; round++) begin
      int        offset;
      int        prior;
      longint    serial;
      bit [47:0] held;
      bit [23:0] token;
      offset = round % 32;
      held = s2_desc(v, full_ipa[round], 3);
      prior = reads_at(held);
      hold(held);
      serial = ask(c, full_va[round]);
      wait_read(held, prior, 3000, "case_release_after_last_read");
      prior = answers_at(held);
      release_hold(held);
      wait_fab_answer(held, prior, 2000, "case_release_after_last_read");
      wait_core(offset);
      void'(inv_s2(v.vmid, full_ipa[round]));
      token = sync();
      quiet_after(serial, token, $sformatf("case_release_after_last_read, INV_S2 %0d cycles after the last answer",
                                           offset), extra);
      if (extra > worst)
        worst = extra;
      if (round % 16 == 15)
        $display("PHASE case_release_after_last_read: %0d rounds, at most %0d reads after a response", round + 1,
                 worst);
    end
    case_result("case_release_after_last_read, no read once a walk invalidated at its end has answered", e);
  endtask

  // ---------------------------------------------------------------------------
  // walk cache ways

  // table IPAs of a VA's walk, root first
  function automatic void table_ipas(ctx_env c, bit [47:0] va, output bit [47:0] ipas[$]);
    bit [47:0] table_ipa;
    ipas.delete();
    table_ipa = {c.root, 12'h0};
    for (int level = 0; level < 4; level++) begin
      bit [63:0] desc;
      ipas.push_back(table_ipa);
      if (level < 3) begin
        desc = model.peek(s1_desc(c, va, level));
        table_ipa = {desc[47:12], 12'h0};
      end
    end
  endfunction

  task automatic test_walk_cache_ways();
    vm_env     v;
    ctx_env    c;
    answer_t   got;
    int        e;
    bit [47:0] s2_base;
    bit [47:0] s2_region;
    bit [47:0] used[$];
    int        sets[$];

    v = make_vm(0, 16'h0A11);
    c = make_ctx(v, 0, 16'h0001);
    power_on();
    configure("walk_cache_ways configuration");

    // Two level-2 entries in each of six stage-1 walk cache sets (VA[28:21]), with their level-0 and level-1
    // entries in sets of their own. Both must still serve a neighbouring page after the second is filled.
    for (int k = 0; k < 6; k++) begin
      bit [47:0] first;
      bit [47:0] second;
      int        prior[2];
      string     name;
      e = errors;
      first = (48'(8'h80 + k) << 39) | (48'(8'h10 + 2 * k) << 30) | (48'(8'h40 + k) << 21);
      second = first + 48'h4000_0000;
      name = $sformatf("case_s1_walk_cache_ways, set %02h", 8'h40 + k);
      for (int n = 0; n < 2; n++) begin
        void'(map_page(c, first + 48'(n) * 48'h1000, 3'b111, 3'b111, 0));
        void'(map_page(c, second + 48'(n) * 48'h1000, 3'b111, 3'b111, 0));
      end
      ask_wait(c, first, name, got);
      ask_wait(c, second, name, got);
      prior[0] = reads_at(s1_desc(c, first, 2));
      prior[1] = reads_at(s1_desc(c, second, 2));
      ask_wait(c, first + 48'h1000, name, got);
      ask_wait(c, second + 48'h1000, name, got);
      if (reads_at(s1_desc(c, first, 2)) != prior[0] || reads_at(s1_desc(c, second, 2)) != prior[1])
        fail($sformatf("%s: level-2 descriptors of VA %h and %h read %0d and %0d more times after both were filled into a free set, expected none",
                       name, first, second, reads_at(s1_desc(c, first, 2)) - prior[0],
                       reads_at(s1_desc(c, second, 2)) - prior[1]));
      case_result(name, e);
    end

    // Two final IPAs in each of six stage-2 walk cache sets (IPA[19:12]), walked from one 2 MiB VA region whose
    // tables are already cached. A third page aliases the first IPA and must find it in the stage-2 walk cache.
    s2_region = 48'h0000_0300_0000;
    void'(map_page(c, s2_region, 3'b111, 3'b111, 0));
    ask_wait(c, s2_region, "case_s2_walk_cache_ways warm", got);
    table_ipas(c, s2_region, used);
    s2_base = model.alloc_ipa(1);
    for (int set = 8'hC0; set < 256 && sets.size() < 6; set++) begin
      bit clash;
      clash = 0;
      foreach (used[i])
        if (used[i][19:12] == 8'(set))
          clash = 1;
      if (!clash)
        sets.push_back(set);
    end
    foreach (sets[k]) begin
      bit [47:0] ipa_first;
      bit [47:0] ipa_second;
      bit [47:0] va;
      int        prior;
      string     name;
      e = errors;
      name = $sformatf("case_s2_walk_cache_ways, set %02h", sets[k]);
      ipa_first = s2_base + 48'(sets[k]) * 48'h1000;
      ipa_second = ipa_first + 48'h10_0000;
      va = s2_region + 48'(1 + 3 * k) * 48'h1000;
      map_s2(v, ipa_first, 3, model.random_pa(3), 3'b111);
      map_s2(v, ipa_second, 3, model.random_pa(3), 3'b111);
      map_s1(c, va, 3, ipa_first, 3'b111, 0);
      map_s1(c, va + 48'h1000, 3, ipa_second, 3'b111, 0);
      map_s1(c, va + 48'h2000, 3, ipa_first, 3'b101, 0);
      ask_wait(c, va, name, got);
      ask_wait(c, va + 48'h1000, name, got);
      prior = reads_at(s2_desc(v, ipa_first, 3));
      ask_wait(c, va + 48'h2000, name, got);
      if (reads_at(s2_desc(v, ipa_first, 3)) != prior)
        fail($sformatf("%s: stage-2 leaf of IPA %h read again after IPA %h was filled into the free way of its set",
                       name, ipa_first, ipa_second));
      case_result(name, e);
    end
  endtask

  // ---------------------------------------------------------------------------
  // leaf tags

  // Two 4 KiB pages of one set whose VAs differ in one tag bit (VA[47:20]) are filled one after the other, the
  // first behind 0 to 3 other pages so that it lands in each way of an empty set in turn. The second must be
  // answered with its own translation, never with the first's, and both must keep their own afterwards.
  task automatic leaf_tag_pairs(ctx_env c, bit set_first, int first_set, string name);
    bit [47:0] fillers[$];
    bit [47:0] firsts[$];
    bit [47:0] seconds[$];
    int        e;

    e = errors;
    for (int way = 0; way < 4; way++)
      for (int b = 20; b < 48; b++) begin
        bit [47:0] clear;
        bit [47:0] set_bit;
        bit [47:0] page_set;
        page_set = 48'(first_set + 28 * way + b - 20) << 12;
        clear = (set_first ? {28'hFFF_FFFF, 20'h0} : 48'h0) | page_set;
        clear[b] = 1'b0;
        set_bit = clear;
        set_bit[b] = 1'b1;
        void'(map_page(c, clear, any_perm(), any_perm(), 0));
        void'(map_page(c, set_bit, any_perm(), any_perm(), 0));
        firsts.push_back(set_first ? set_bit : clear);
        seconds.push_back(set_first ? clear : set_bit);
        for (int k = 0; k < way; k++) begin
          fillers.push_back({28'h35A_5A5A + 28'(k), 20'h0} | page_set);
          void'(map_page(c, fillers[$], any_perm(), any_perm(), 0));
        end
      end

    // occupy the lower ways
    foreach (fillers[i])
      void'(ask(c, fillers[i]));
    wait_idle(12000, $sformatf("%s, other pages", name));
    $display("PHASE %s: %0d other pages filled at cycle %0d", name, fillers.size(), core_cycle);

    // the first page of each pair
    foreach (firsts[i])
      void'(ask(c, firsts[i]));
    wait_idle(12000, $sformatf("%s, first pages", name));
    $display("PHASE %s: %0d first pages filled at cycle %0d", name, firsts.size(), core_cycle);

    // its neighbour, then both again
    foreach (seconds[i])
      void'(ask(c, seconds[i]));
    wait_idle(12000, $sformatf("%s, second pages", name));
    foreach (firsts[i]) begin
      void'(ask(c, firsts[i]));
      void'(ask(c, seconds[i]));
    end
    wait_idle(12000, $sformatf("%s, both pages again", name));
    case_result(name, e);
  endtask

  task automatic test_leaf_tags();
    vm_env  v;
    ctx_env c;

    v = make_vm(0, 16'h0A11);
    c = make_ctx(v, 0, 16'h0001);
    power_on();
    configure("leaf_tags configuration");

    leaf_tag_pairs(c, 1'b0, 8'h00, "case_leaf_tag_bits, tag bit clear in the first page");
    leaf_tag_pairs(c, 1'b1, 8'h80, "case_leaf_tag_bits, tag bit set in the first page");
  endtask

  // ---------------------------------------------------------------------------
  // run

  function automatic longint test_cycles(string name);
    case (name)
      "workload":        return 60000;
      "miss":            return 60000;
      "inv_s1":          return 60000;
      "inv_s2":          return 250000;
      "sync_race":       return 250000;
      "backpressure":    return 100000;
      "errors":          return 60000;
      "rst_core":        return 160000;
      "rst_fab":         return 100000;
      "rst_both":        return 100000;
      "random":          return 100000;
      "table_race":      return 300000;
      "walk_release":    return 300000;
      "walk_cache_ways": return 60000;
      "leaf_tags":       return 60000;
      "sweep_cost":      return 400000;
      default:           return 0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":        test_workload();
      "miss":            test_miss();
      "inv_s1":          test_inv_s1();
      "inv_s2":          test_inv_s2();
      "sync_race":       test_sync_race();
      "backpressure":    test_backpressure();
      "errors":          test_errors();
      "rst_core":        test_rst_core();
      "rst_fab":         test_rst_fab();
      "rst_both":        test_rst_both();
      "table_race":      test_table_race();
      "walk_release":    test_walk_release();
      "walk_cache_ways": test_walk_cache_ways();
      "leaf_tags":       test_leaf_tags();
      "sweep_cost":      test_sweep_cost();
      default:           test_random();
    endcase
  endtask

  // Start a later test of the run from a new model and the default settings. Its own power-on reset clears
  // the design.
  task automatic fresh_start();
    model = new;
    vms.delete();
    ctxs.delete();
    traffic_pool.delete();
    traffic_pct = 0;
    req_gap_pct = 0;
    cmd_gap_pct = 0;
    rsp_ready_pct = 100;
    rsp_stall_per_10k = 0;
    cpl_ready_pct = 100;
    cpl_stall_per_10k = 0;
    walk_ready_pct = 100;
    walk_stall_per_10k = 0;
    rsp_budget = -1;
    fab_delay_min = 1;
    fab_delay_max = 12;
    release_all();
    reads_of.delete();
    answers_of.delete();
    clear_of_edges();
  endtask

  // A run names one test, or several separated by commas that run one after the other.
  initial begin
    string tests[$];
    string list;
    int    from;
    model = new;
    void'($value$plusargs("test=%s", list));
    if (list == "")
      list = test_name;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", core_period))
      fab_period = core_period * 1.2;
    if ($value$plusargs("fab_ratio=%f", fab_ratio))
      fab_period = core_period * fab_ratio;
    void'($urandom(seed));
    trace_walk = $test$plusargs("trace_walk");
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    foreach (tests[i])
      if (test_cycles(tests[i]) == 0) begin
        $display("BENCH FAIL unknown test %s", tests[i]);
        $finish;
      end
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0)
        fresh_start();
      watchdog_cycles = core_cycle + test_cycles(test_name);
      $display("BENCH START test %s seed %0d clk_core %0.3f ns clk_fab %0.3f ns", test_name, seed, core_period,
               fab_period);
      run_test(test_name);
      wait_idle(8000, "end of test");
    end
    test_name = list;
    finish_run();
  end

endmodule
