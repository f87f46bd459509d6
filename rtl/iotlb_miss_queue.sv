// Miss queue

module iotlb_miss_queue #(
  parameter int WALKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // misses from the compare stage
  input  logic                   miss_valid,
  input  logic [7:0]             miss_tag,
  input  logic [35:0]            miss_va,
  input  logic [15:0]            miss_vmid,
  input  logic [15:0]            miss_asid,
  output logic [4:0]             count,

  // walk contexts
  input  logic [WALKS-1:0][35:0] walk_va,
  input  logic [WALKS-1:0][15:0] walk_vmid,
  input  logic [WALKS-1:0][15:0] walk_asid,
  input  logic [WALKS-1:0]       walk_answering,
  input  logic [WALKS-1:0]       walk_blocked,
  input  logic [WALKS-1:0][35:0] walk_pa,
  input  logic [WALKS-1:0][2:0]  walk_perm,
  input  logic [WALKS-1:0][1:0]  walk_fault,
  output logic                   start_valid,
  output logic [3:0]             start_walk,
  output logic [35:0]            start_va,
  output logic [15:0]            start_vmid,
  output logic [15:0]            start_asid,
  output logic [WALKS-1:0]       walk_release,

  // answers to the response queue
  output logic                   answer_valid,
  output logic [7:0]             answer_tag,
  output logic [35:0]            answer_pa,
  output logic [2:0]             answer_perm,
  output logic [1:0]             answer_fault,
  input  logic                   answer_taken,
  output logic                   answer_hold
);

  localparam int ENTRIES = 16;

  // entries
  logic [ENTRIES-1:0]       valid_q;
  logic [ENTRIES-1:0]       primary_q;
  logic [ENTRIES-1:0]       attached_q;
  logic [ENTRIES-1:0][3:0]  link_q;
  logic [ENTRIES-1:0][7:0]  tag_q;
  logic [ENTRIES-1:0][35:0] va_q;
  logic [ENTRIES-1:0][15:0] vmid_q;
  logic [ENTRIES-1:0][15:0] asid_q;
  logic [4:0]               used_q;
  logic [WALKS-1:0]         idle_q;

  // incoming miss register
  logic        in_valid_q;
  logic [7:0]  in_tag_q;
  logic [35:0] in_va_q;
  logic [15:0] in_vmid_q;
  logic [15:0] in_asid_q;

  // next entry to start
  logic        cand_valid_q;
  logic [3:0]  cand_entry_q;
  logic [35:0] cand_va_q;
  logic [15:0] cand_vmid_q;
  logic [15:0] cand_asid_q;

  // next entry to answer
  logic        pick_valid_q;
  logic [3:0]  pick_entry_q;
  logic [3:0]  pick_walk_q;
  logic [WALKS-1:0] pick_select_q;
  logic [35:0] pick_pa;
  logic [2:0]  pick_perm;
  logic [1:0]  pick_fault;

  // answer register
  logic        answer_valid_q;
  logic [3:0]  answer_entry_q;
  logic [3:0]  answer_walk_q;
  logic [7:0]  answer_tag_q;
  logic [35:0] answer_pa_q;
  logic [2:0]  answer_perm_q;
  logic [1:0]  answer_fault_q;
  logic [3:0]  answer_wait_q;

  // page match
  logic [WALKS-1:0]   walk_same_q;
  logic [ENTRIES-1:0] entry_same_q;
  logic               start_same;
  logic               in_same;
  logic [WALKS-1:0]   walk_hit;
  logic [ENTRIES-1:0] entry_hit;
  logic               any_walk_hit;
  logic [3:0]         hit_walk;
  logic               any_entry_hit;
  logic [3:0]         hit_entry;

  // allocation
  logic               any_free;
  logic [3:0]         free_entry;
  logic               allocate;

  // walk start
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] cand_request;
  logic [ENTRIES-1:0] cand_grant;
  logic [3:0]         cand_index;
  logic               cand_load;
  logic [3:0]         start_entry;
  logic               any_idle_walk;

  // answers
  logic [ENTRIES-1:0] ready_entry;
  logic               any_ready;
  logic [3:0]         ready_index;
  logic [3:0]         ready_walk;
  logic               answer_blocked;
  logic               answer_live;
  logic               answer_load;
  logic [WALKS-1:0]   walk_has_entry;

  // register the incoming miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_tag_q <= miss_tag;
    in_va_q <= miss_va;
    in_vmid_q <= miss_vmid;
    in_asid_q <= miss_asid;
  end

  // Compare the page one cycle early, with the keys that every walk and entry will hold when the miss is in the
  // incoming register. A walk started in this cycle takes the start key, and the entry allocated in this cycle
  // takes the incoming miss.
  assign start_same = (cand_va_q == miss_va) & (cand_vmid_q == miss_vmid) & (cand_asid_q == miss_asid);
  assign in_same = (in_va_q == miss_va) & (in_vmid_q == miss_vmid) & (in_asid_q == miss_asid);

  always_ff @(posedge clk) begin
    for (int walk = 0; walk < WALKS; walk++) begin
      if (start_valid && (start_walk == 4'(walk))) begin
        walk_same_q[walk] <= start_same;
      end else begin
        walk_same_q[walk] <= (walk_va[walk] == miss_va) & (walk_vmid[walk] == miss_vmid)
                           & (walk_asid[walk] == miss_asid);
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate && (free_entry == 4'(entry))) begin
        entry_same_q[entry] <= in_same;
      end else begin
        entry_same_q[entry] <= (va_q[entry] == miss_va) & (vmid_q[entry] == miss_vmid)
                             & (asid_q[entry] == miss_asid);
      end
    end
  end

  // match with every busy walk and every waiting entry
  assign walk_hit = {WALKS{in_valid_q}} & ~idle_q & walk_same_q;
  assign entry_hit = {ENTRIES{in_valid_q}} & valid_q & primary_q & ~attached_q & entry_same_q;

  always_comb begin
    any_walk_hit = 1'b0;
    hit_walk = 4'd0;
    for (int walk = WALKS - 1; walk >= 0; walk--) begin
      if (walk_hit[walk]) begin
        any_walk_hit = 1'b1;
        hit_walk = 4'(walk);
      end
    end
    any_entry_hit = 1'b0;
    hit_entry = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_hit[entry]) begin
        any_entry_hit = 1'b1;
        hit_entry = 4'(entry);
      end
    end
  end

  // find a free entry
  always_comb begin
    any_free = 1'b0;
    free_entry = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        any_free = 1'b1;
        free_entry = 4'(entry);
      end
    end
  end

  // The credit on xlt_req_ready guarantees a free entry for every miss.
  assign allocate = in_valid_q & any_free;

  // pick the next waiting entry one cycle ahead of its start
  assign waiting = valid_q & primary_q & ~attached_q;
  assign cand_load = ~cand_valid_q | start_valid;
  assign cand_request = waiting & ~({ENTRIES{start_valid}} & (ENTRIES'(1) << cand_entry_q));

  iotlb_arbiter #(
    .N (ENTRIES)
  ) u_start_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (cand_request),
    .advance (cand_load),
    .grant   (cand_grant)
  );

  always_comb begin
    cand_index = 4'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (cand_grant[entry]) begin
        cand_index = 4'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid_q <= 1'b0;
    end else if (cand_load) begin
      cand_valid_q <= |cand_request;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand_entry_q <= cand_index;
      cand_va_q <= va_q[cand_index];
      cand_vmid_q <= vmid_q[cand_index];
      cand_asid_q <= asid_q[cand_index];
    end
  end

  // The queue keeps its own copy of the idle walks, which changes on the same edges as the walk states.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= '1;
    end else begin
      for (int walk = 0; walk < WALKS; walk++) begin
        if (walk_release[walk]) begin
          idle_q[walk] <= 1'b1;
        end
        if (start_valid && (start_walk == 4'(walk))) begin
          idle_q[walk] <= 1'b0;
        end
      end
    end
  end

  // start the picked entry on the lowest idle walk
  always_comb begin
    any_idle_walk = 1'b0;
    start_walk = 4'd0;
    for (int walk = WALKS - 1; walk >= 0; walk--) begin
      if (idle_q[walk]) begin
        any_idle_walk = 1'b1;
        start_walk = 4'(walk);
      end
    end
  end

  assign start_valid = cand_valid_q & any_idle_walk;
  assign start_entry = cand_entry_q;
  assign start_va = cand_va_q;
  assign start_vmid = cand_vmid_q;
  assign start_asid = cand_asid_q;

  // update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      used_q <= 5'd0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (answer_taken && (answer_entry_q == 4'(entry))) begin
          valid_q[entry] <= 1'b0;
        end
        if (allocate && (free_entry == 4'(entry))) begin
          valid_q[entry] <= 1'b1;
        end
      end
      used_q <= used_q + {4'd0, allocate} - {4'd0, answer_taken};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (start_valid && valid_q[entry] && !attached_q[entry]
          && ((start_entry == 4'(entry)) || (!primary_q[entry] && (link_q[entry] == start_entry)))) begin
        attached_q[entry] <= 1'b1;
        link_q[entry] <= start_walk;
      end
      if (allocate && (free_entry == 4'(entry))) begin
        tag_q[entry] <= in_tag_q;
        va_q[entry] <= in_va_q;
        vmid_q[entry] <= in_vmid_q;
        asid_q[entry] <= in_asid_q;
        if (any_walk_hit) begin
          primary_q[entry] <= 1'b0;
          attached_q[entry] <= 1'b1;
          link_q[entry] <= hit_walk;
        end else if (any_entry_hit && start_valid && (start_entry == hit_entry)) begin
          primary_q[entry] <= 1'b0;
          attached_q[entry] <= 1'b1;
          link_q[entry] <= start_walk;
        end else if (any_entry_hit) begin
          primary_q[entry] <= 1'b0;
          attached_q[entry] <= 1'b0;
          link_q[entry] <= hit_entry;
        end else begin
          primary_q[entry] <= 1'b1;
          attached_q[entry] <= 1'b0;
          link_q[entry] <= 4'd0;
        end
      end
    end

    // Clear the links at reset. An invalid entry never reads its link, but after mapping an unknown link
    // still reaches pick_valid_q in four-state gate simulation.
    if (!rst_n) begin
      link_q <= '0;
    end
  end

  assign count = used_q + {4'd0, in_valid_q};

  // pick an entry whose walk has its answer, other than the one in the answer register
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ready_entry[entry] = 1'b0;
      for (int walk = 0; walk < WALKS; walk++) begin
        if (link_q[entry] == 4'(walk)) begin
          ready_entry[entry] = valid_q[entry] & attached_q[entry] & walk_answering[walk]
                             & ~(answer_valid_q & (answer_entry_q == 4'(entry)));
        end
      end
    end
    any_ready = 1'b0;
    ready_index = 4'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (ready_entry[entry]) begin
        any_ready = 1'b1;
        ready_index = 4'(entry);
      end
    end
    ready_walk = link_q[ready_index];
  end

  // A walk aborted after its answer was loaded withdraws it, and the entry waits for the restarted walk.
  always_comb begin
    answer_blocked = 1'b0;
    for (int walk = 0; walk < WALKS; walk++) begin
      if (answer_walk_q == 4'(walk)) begin
        answer_blocked = walk_blocked[walk] | ~walk_answering[walk];
      end
    end
  end

  // Register the pick, so that the answer register loads from registers only. The pick can be one cycle old when
  // it loads, and an answer loaded from a walk aborted in that cycle is withdrawn before it enters.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
    end else begin
      pick_valid_q <= any_ready;
    end
  end

  always_ff @(posedge clk) begin
    pick_entry_q <= ready_index;
    pick_walk_q <= ready_walk;
    for (int walk = 0; walk < WALKS; walk++) begin
      pick_select_q[walk] <= ready_walk == 4'(walk);
    end
  end

  // Select the picked walk's result with a one-hot register decoded with the pick, so that the answer register's
  // input is an AND-OR of the walk results.
  always_comb begin
    pick_pa = '0;
    pick_perm = '0;
    pick_fault = '0;
    for (int walk = 0; walk < WALKS; walk++) begin
      pick_pa = pick_pa | (pick_select_q[walk] ? walk_pa[walk] : 36'd0);
      pick_perm = pick_perm | (pick_select_q[walk] ? walk_perm[walk] : 3'd0);
      pick_fault = pick_fault | (pick_select_q[walk] ? walk_fault[walk] : 2'd0);
    end
  end

  assign answer_live = answer_valid_q & ~answer_blocked;
  assign answer_load = ~answer_valid_q & pick_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid_q <= 1'b0;
    end else if (answer_load) begin
      answer_valid_q <= 1'b1;
    end else if (answer_taken | (answer_valid_q & answer_blocked)) begin
      answer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_entry_q <= pick_entry_q;
      answer_walk_q <= pick_walk_q;
      answer_tag_q <= tag_q[pick_entry_q];
      answer_pa_q <= pick_pa;
      answer_perm_q <= pick_perm;
      answer_fault_q <= pick_fault;
    end
  end

  assign answer_valid = answer_live;
  assign answer_tag = answer_tag_q;
  assign answer_pa = answer_pa_q;
  assign answer_perm = answer_perm_q;
  assign answer_fault = answer_fault_q;

  // hold the request port after 16 cycles without a slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_wait_q <= 4'd0;
    end else if (answer_live & ~answer_taken) begin
      answer_wait_q <= answer_wait_q + 4'd1;
    end else begin
      answer_wait_q <= 4'd0;
    end
  end

  assign answer_hold = answer_live & ~answer_taken & (answer_wait_q == 4'd15);

  // Release a walk once its last entry is answered, blocked or not: the walk context lets the release win over an
  // abort in ST_ANSWER, so a walk with no entry left never restarts and the idle copy stays equal to the walk state.
  always_comb begin
    for (int walk = 0; walk < WALKS; walk++) begin
      walk_has_entry[walk] = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (valid_q[entry] && attached_q[entry] && (link_q[entry] == 4'(walk))) begin
          walk_has_entry[walk] = 1'b1;
        end
      end
      walk_release[walk] = walk_answering[walk] & ~walk_has_entry[walk]
                         & ~(answer_valid_q & (answer_walk_q == 4'(walk)))
                         & ~walk_hit[walk];
    end
  end

endmodule
