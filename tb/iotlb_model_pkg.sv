// IOTLB reference model

package iotlb_model_pkg;

  // fault codes
  localparam int FAULT_NONE = 0;
  localparam int FAULT_S1   = 1;
  localparam int FAULT_S2   = 2;
  localparam int FAULT_CFG  = 3;

  // descriptor bits
  localparam bit [63:0] DESC_VALID = 64'h01;
  localparam bit [63:0] DESC_TABLE = 64'h02;
  localparam bit [63:0] DESC_G     = 64'h20;

  // permissions as returned on xlt_rsp_perm
  localparam bit [2:0] PERM_R = 3'b100;
  localparam bit [2:0] PERM_W = 3'b010;
  localparam bit [2:0] PERM_X = 3'b001;

  // command opcodes
  localparam bit [7:0] OP_VM_SET    = 8'h01;
  localparam bit [7:0] OP_CTX_SET   = 8'h02;
  localparam bit [7:0] OP_INV_S1    = 8'h10;
  localparam bit [7:0] OP_INV_S2    = 8'h11;
  localparam bit [7:0] OP_INV_S2_VM = 8'h12;
  localparam bit [7:0] OP_SYNC      = 8'h20;

  // result of one stage for one 4 KiB input page
  typedef struct {
    int         fault;
    bit [47:12] page;
    bit [2:0]   perm;
    int         shift;
    bit         global;
  } step_t;

  // translation as seen on xlt_rsp
  typedef struct {
    int         fault;
    bit [47:12] pa;
    bit [2:0]   perm;
  } answer_t;

  // invalidation as sent
  typedef struct {
    bit [7:0]   op;
    bit [15:0]  vmid;
    bit [15:0]  asid;
    bit         all_asid;
    bit         all_va;
    bit [47:12] page;
  } inv_t;

  // one allowed stage-1 result of a (VMID, ASID, VA page)
  class s1_record;
    bit [15:0] asid;
    step_t     res;
    bit        current;
    int        mark;
  endclass

  // one allowed stage-2 result of a (VMID, IPA page)
  class s2_record;
    step_t res;
    bit    current;
    int    mark;
  endclass

  // allowed results of one (VMID, VA page), every tracked ASID
  class page_book;
    bit [15:0]  vmid;
    bit [47:12] vpage;
    bit [15:0]  asids[$];
    s1_record   live[$];
    s1_record   dead[$];
  endclass

  // allowed results of one (VMID, IPA page)
  class ipa_book;
    bit [15:0]  vmid;
    bit [47:12] ipage;
    s2_record   live[$];
    s2_record   dead[$];
  endclass

  function automatic string fault_name(int fault);
    case (fault)
      FAULT_NONE: return "none";
      FAULT_S1:   return "stage 1";
      FAULT_S2:   return "stage 2";
      default:    return "config/bus";
    endcase
  endfunction

  function automatic string answer_text(answer_t a);
    if (a.fault != FAULT_NONE)
      return $sformatf("fault %0d", a.fault);
    return $sformatf("pa %h perm %03b", {a.pa, 12'h000}, a.perm);
  endfunction

  function automatic bit same_step(step_t a, step_t b);
    if (a.fault != b.fault)
      return 0;
    if (a.fault != FAULT_NONE)
      return 1;
    return a.page == b.page && a.perm == b.perm && a.shift == b.shift && a.global == b.global;
  endfunction

  // leaf descriptor
  function automatic bit [63:0] leaf_desc(bit [47:0] out, int level, bit [2:0] perm, bit global);
    bit [63:0] desc;
    desc = {16'h0, out[47:12], 12'h0} | DESC_VALID;
    if (level == 3)
      desc |= DESC_TABLE;
    desc |= 64'(perm) << 2;
    if (global)
      desc |= DESC_G;
    return desc;
  endfunction

  function automatic bit [63:0] table_desc(bit [47:0] next);
    return {16'h0, next[47:12], 12'h0} | DESC_VALID | DESC_TABLE;
  endfunction

  // index and leaf shift of a level
  function automatic int level_shift(int level);
    return 39 - 9 * level;
  endfunction

  function automatic bit [47:0] desc_offset(bit [47:0] addr, int level);
    bit [47:0] index;
    index = (addr >> level_shift(level)) & 48'h1ff;
    return index << 3;
  endfunction

  class iotlb_model;

    // memory image of the fabric, addressed by PA[47:3]
    bit [63:0] mem [bit [44:0]];
    bit        err_at [bit [44:0]];

    // VM and context tables
    bit         vm_valid [16];
    bit [15:0]  vm_vmid [16];
    bit [47:12] vm_root [16];
    bit         ctx_valid [32];
    bit [15:0]  ctx_vmid [32];
    bit [15:0]  ctx_asid [32];
    bit [47:12] ctx_root [32];

    // allowed answers
    page_book pages [bit [51:0]];
    ipa_book  ipas [bit [51:0]];
    int       inv_seq;

    // allocators
    bit [47:0] next_s2_table;
    bit [47:0] next_table_pa;
    bit [47:0] next_table_ipa;
    bit [47:0] next_ipa_4k;
    bit [47:0] next_ipa_2m;
    bit [47:0] next_ipa_1g;

    function new();
      inv_seq = 0;
      next_s2_table  = 48'h0000_1000_0000;
      next_table_pa  = 48'h0000_3000_0000;
      next_table_ipa = 48'h0000_0800_0000;
      next_ipa_4k    = 48'h0001_0000_0000;
      next_ipa_2m    = 48'h0002_0000_0000;
      next_ipa_1g    = 48'h0040_0000_0000;
      clear_tables();
    endfunction

    function void clear_tables();
      for (int i = 0; i < 16; i++) begin
        vm_valid[i] = 0;
        vm_vmid[i] = 0;
        vm_root[i] = 0;
      end
      for (int i = 0; i < 32; i++) begin
        ctx_valid[i] = 0;
        ctx_vmid[i] = 0;
        ctx_asid[i] = 0;
        ctx_root[i] = 0;
      end
    endfunction

    // memory access
    function bit [63:0] read(bit [47:0] pa, output bit err);
      err = err_at.exists(pa[47:3]);
      if (mem.exists(pa[47:3]))
        return mem[pa[47:3]];
      return 64'h0;
    endfunction

    function bit [63:0] peek(bit [47:0] pa);
      bit err;
      return read(pa, err);
    endfunction

    function void write(bit [47:0] pa, bit [63:0] data);
      mem[pa[47:3]] = data;
    endfunction

    // table lookups, lowest entry first
    function bit vm_lookup(bit [15:0] vmid, output bit [47:12] root);
      root = 0;
      for (int i = 0; i < 16; i++)
        if (vm_valid[i] && vm_vmid[i] == vmid) begin
          root = vm_root[i];
          return 1;
        end
      return 0;
    endfunction

    function bit ctx_lookup(bit [15:0] vmid, bit [15:0] asid, output bit [47:12] root);
      root = 0;
      for (int i = 0; i < 32; i++)
        if (ctx_valid[i] && ctx_vmid[i] == vmid && ctx_asid[i] == asid) begin
          root = ctx_root[i];
          return 1;
        end
      return 0;
    endfunction

    // stage-2 walk of one IPA
    function step_t s2_walk(bit [47:12] root, bit [47:0] ipa);
      step_t     r;
      bit [47:0] table_pa;
      r = '{fault: FAULT_NONE, page: 0, perm: 0, shift: 12, global: 0};
      table_pa = {root, 12'h0};
      for (int level = 0; level < 4; level++) begin
        bit        err;
        bit [63:0] desc;
        bit [47:0] out;
        int        shift;
        desc = read(table_pa + desc_offset(ipa, level), err);
        if (err) begin
          r.fault = FAULT_CFG;
          return r;
        end
        if (!desc[0] || (level == 0 && !desc[1]) || (level == 3 && !desc[1])) begin
          r.fault = FAULT_S2;
          return r;
        end
        if (level == 3 || !desc[1]) begin
          shift = level_shift(level);
          out = ({desc[47:12], 12'h0} >> shift << shift) | (ipa & ((48'h1 << shift) - 1));
          r.page = out[47:12];
          r.perm = desc[4:2];
          r.shift = shift;
          return r;
        end
        table_pa = {desc[47:12], 12'h0};
      end
      return r;
    endfunction

    // stage-1 walk with stage 2 of every table IPA
    function step_t s1_walk(bit [15:0] vmid, bit [15:0] asid, bit [47:0] va);
      step_t      r;
      bit [47:12] s2_root;
      bit [47:12] s1_root;
      r = '{fault: FAULT_NONE, page: 0, perm: 0, shift: 12, global: 0};
      if (!vm_lookup(vmid, s2_root) || !ctx_lookup(vmid, asid, s1_root)) begin
        r.fault = FAULT_CFG;
        return r;
      end
      return s1_walk_from(s2_root, s1_root, va);
    endfunction

    function step_t s1_walk_from(bit [47:12] s2_root, bit [47:12] s1_root, bit [47:0] va);
      step_t     r;
      bit [47:0] table_ipa;
      r = '{fault: FAULT_NONE, page: 0, perm: 0, shift: 12, global: 0};
      table_ipa = {s1_root, 12'h0};
      for (int level = 0; level < 4; level++) begin
        step_t     t;
        bit        err;
        bit [63:0] desc;
        bit [47:0] out;
        int        shift;
        t = s2_walk(s2_root, table_ipa);
        if (t.fault != FAULT_NONE) begin
          r.fault = t.fault;
          return r;
        end
        desc = read({t.page, 12'h0} + desc_offset(va, level), err);
        if (err) begin
          r.fault = FAULT_CFG;
          return r;
        end
        if (!desc[0] || (level == 0 && !desc[1]) || (level == 3 && !desc[1])) begin
          r.fault = FAULT_S1;
          return r;
        end
        if (level == 3 || !desc[1]) begin
          shift = level_shift(level);
          out = ({desc[47:12], 12'h0} >> shift << shift) | (va & ((48'h1 << shift) - 1));
          r.page = out[47:12];
          r.perm = desc[4:2];
          r.shift = shift;
          r.global = desc[5];
          return r;
        end
        table_ipa = {desc[47:12], 12'h0};
      end
      return r;
    endfunction

    function step_t s2_of(bit [15:0] vmid, bit [47:12] ipage);
      step_t      r;
      bit [47:12] root;
      r = '{fault: FAULT_CFG, page: 0, perm: 0, shift: 12, global: 0};
      if (!vm_lookup(vmid, root))
        return r;
      return s2_walk(root, {ipage, 12'h0});
    endfunction

    function answer_t compose(step_t s1, step_t s2);
      answer_t a;
      a = '{fault: FAULT_NONE, pa: 0, perm: 0};
      if (s1.fault != FAULT_NONE)
        a.fault = s1.fault;
      else if (s2.fault != FAULT_NONE)
        a.fault = s2.fault;
      else begin
        a.pa = s2.page;
        a.perm = s1.perm & s2.perm;
      end
      return a;
    endfunction

    // translation over the current tables
    function answer_t translate(bit [15:0] vmid, bit [15:0] asid, bit [47:0] va);
      step_t s1;
      s1 = s1_walk(vmid, asid, va);
      if (s1.fault != FAULT_NONE)
        return compose(s1, s1);
      return compose(s1, s2_of(vmid, s1.page));
    endfunction

    // translation through given roots, whatever the tables hold
    function answer_t translate_from(bit [47:12] s2_root, bit [47:12] s1_root, bit [47:0] va);
      step_t s1;
      s1 = s1_walk_from(s2_root, s1_root, va);
      if (s1.fault != FAULT_NONE)
        return compose(s1, s1);
      return compose(s1, s2_walk(s2_root, {s1.page, 12'h0}));
    endfunction

    // recompute one stage-1 result
    function void update_s1(page_book book, bit [15:0] asid);
      step_t    cur;
      bit       found;
      s1_record rec;
      cur = s1_walk(book.vmid, asid, {book.vpage, 12'h0});
      found = 0;
      foreach (book.live[i])
        if (book.live[i].asid == asid) begin
          if (!found && same_step(book.live[i].res, cur)) begin
            book.live[i].current = 1;
            book.live[i].mark = -1;
            found = 1;
          end else
            book.live[i].current = 0;
        end
      if (!found) begin
        rec = new;
        rec.asid = asid;
        rec.res = cur;
        rec.current = 1;
        rec.mark = -1;
        book.live.push_back(rec);
      end
      if (cur.fault == FAULT_NONE)
        track_ipa(book.vmid, cur.page);
    endfunction

    function void update_s2(ipa_book book);
      step_t    cur;
      bit       found;
      s2_record rec;
      cur = s2_of(book.vmid, book.ipage);
      found = 0;
      foreach (book.live[i])
        if (!found && same_step(book.live[i].res, cur)) begin
          book.live[i].current = 1;
          book.live[i].mark = -1;
          found = 1;
        end else
          book.live[i].current = 0;
      if (!found) begin
        rec = new;
        rec.res = cur;
        rec.current = 1;
        rec.mark = -1;
        book.live.push_back(rec);
      end
    endfunction

    function void track_ipa(bit [15:0] vmid, bit [47:12] ipage);
      ipa_book book;
      if (ipas.exists({vmid, ipage}))
        return;
      book = new;
      book.vmid = vmid;
      book.ipage = ipage;
      ipas[{vmid, ipage}] = book;
      update_s2(book);
    endfunction

    // start keeping allowed answers of a request's page
    function void track(bit [15:0] vmid, bit [15:0] asid, bit [47:0] va);
      page_book book;
      if (!pages.exists({vmid, va[47:12]})) begin
        book = new;
        book.vmid = vmid;
        book.vpage = va[47:12];
        pages[{vmid, va[47:12]}] = book;
      end
      book = pages[{vmid, va[47:12]}];
      foreach (book.asids[i])
        if (book.asids[i] == asid)
          return;
      book.asids.push_back(asid);
      update_s1(book, asid);
    endfunction

    // recompute every tracked page after a change of tables
    function void refresh();
      foreach (pages[key])
        foreach (pages[key].asids[i])
          update_s1(pages[key], pages[key].asids[i]);
      foreach (ipas[key])
        update_s2(ipas[key]);
    endfunction

    // whether an invalidation removes a stage-1 result
    function bit s1_covered(inv_t inv, page_book book, s1_record rec);
      int shift;
      if (book.vmid != inv.vmid)
        return 0;
      if (inv.op == OP_INV_S2_VM)
        return 1;
      if (inv.op != OP_INV_S1)
        return 0;
      if (!inv.all_asid) begin
        if (inv.all_va && rec.res.global)
          return 0;
        // A global result removed through another ASID may come back from the walk
        // caches of its own ASID, so it is only judged for its own ASID.
        if (rec.asid != inv.asid)
          return 0;
      end
      if (inv.all_va)
        return 1;
      shift = (rec.res.fault == FAULT_NONE) ? rec.res.shift : 12;
      return ({inv.page, 12'h0} >> shift) == ({book.vpage, 12'h0} >> shift);
    endfunction

    function bit s2_covered(inv_t inv, ipa_book book, s2_record rec);
      int shift;
      if (book.vmid != inv.vmid)
        return 0;
      if (inv.op == OP_INV_S2_VM)
        return 1;
      if (inv.op != OP_INV_S2)
        return 0;
      shift = (rec.res.fault == FAULT_NONE) ? rec.res.shift : 12;
      return ({inv.page, 12'h0} >> shift) == ({book.ipage, 12'h0} >> shift);
    endfunction

    // mark the superseded results that an invalidation removes
    function int note_inv(inv_t inv);
      inv_seq++;
      foreach (pages[key])
        foreach (pages[key].live[i])
          if (!pages[key].live[i].current && pages[key].live[i].mark < 0 &&
              s1_covered(inv, pages[key], pages[key].live[i]))
            pages[key].live[i].mark = inv_seq;
      foreach (ipas[key])
        foreach (ipas[key].live[i])
          if (!ipas[key].live[i].current && ipas[key].live[i].mark < 0 &&
              s2_covered(inv, ipas[key], ipas[key].live[i]))
            ipas[key].live[i].mark = inv_seq;
      return inv_seq;
    endfunction

    // drop what the invalidations up to limit removed, at a SYNC completion
    function int sync_done(int limit);
      int dropped;
      dropped = 0;
      foreach (pages[key]) begin
        s1_record keep[$];
        foreach (pages[key].live[i])
          if (pages[key].live[i].mark > 0 && pages[key].live[i].mark <= limit) begin
            pages[key].dead.push_back(pages[key].live[i]);
            dropped++;
          end else
            keep.push_back(pages[key].live[i]);
        pages[key].live = keep;
      end
      foreach (ipas[key]) begin
        s2_record keep[$];
        foreach (ipas[key].live[i])
          if (ipas[key].live[i].mark > 0 && ipas[key].live[i].mark <= limit) begin
            ipas[key].dead.push_back(ipas[key].live[i]);
            dropped++;
          end else
            keep.push_back(ipas[key].live[i]);
        ipas[key].live = keep;
      end
      return dropped;
    endfunction

    // a core reset empties the caches and the VM and context tables
    function void core_reset();
      clear_tables();
      foreach (pages[key]) begin
        foreach (pages[key].live[i])
          pages[key].dead.push_back(pages[key].live[i]);
        pages[key].live.delete();
      end
      foreach (ipas[key]) begin
        foreach (ipas[key].live[i])
          ipas[key].dead.push_back(ipas[key].live[i]);
        ipas[key].live.delete();
      end
      refresh();
    endfunction

    // whether a response is one of the allowed answers; 2 when it matches only removed ones
    function int judge(bit [15:0] vmid, bit [15:0] asid, bit [47:0] va, answer_t got);
      page_book book;
      if (!pages.exists({vmid, va[47:12]}))
        return 0;
      book = pages[{vmid, va[47:12]}];
      if (match_any(book, asid, got, 0))
        return 1;
      if (match_any(book, asid, got, 1))
        return 2;
      return 0;
    endfunction

    function bit match_any(page_book book, bit [15:0] asid, answer_t got, bit with_dead);
      s1_record recs[$];
      recs = book.live;
      if (with_dead)
        foreach (book.dead[i])
          recs.push_back(book.dead[i]);
      foreach (recs[i]) begin
        s2_record s2s[$];
        ipa_book  ib;
        if (recs[i].asid != asid && !(recs[i].res.global && recs[i].res.fault == FAULT_NONE))
          continue;
        if (recs[i].res.fault != FAULT_NONE) begin
          if (got.fault == recs[i].res.fault)
            return 1;
          continue;
        end
        if (!ipas.exists({book.vmid, recs[i].res.page}))
          continue;
        ib = ipas[{book.vmid, recs[i].res.page}];
        s2s = ib.live;
        if (with_dead)
          foreach (ib.dead[j])
            s2s.push_back(ib.dead[j]);
        foreach (s2s[j]) begin
          answer_t a;
          a = compose(recs[i].res, s2s[j].res);
          if (a.fault == got.fault && (a.fault != FAULT_NONE || (a.pa == got.pa && a.perm == got.perm)))
            return 1;
        end
      end
      return 0;
    endfunction

    // allowed answers as text, for failure reports
    function string allowed_text(bit [15:0] vmid, bit [15:0] asid, bit [47:0] va);
      string    text;
      page_book book;
      text = "";
      if (!pages.exists({vmid, va[47:12]}))
        return "untracked page";
      book = pages[{vmid, va[47:12]}];
      foreach (book.live[i]) begin
        if (book.live[i].asid != asid && !(book.live[i].res.global && book.live[i].res.fault == FAULT_NONE))
          continue;
        if (book.live[i].res.fault != FAULT_NONE) begin
          text = {text, $sformatf(" [fault %0d%s]", book.live[i].res.fault, book.live[i].current ? " current" : "")};
          continue;
        end
        if (!ipas.exists({vmid, book.live[i].res.page}))
          continue;
        foreach (ipas[{vmid, book.live[i].res.page}].live[j]) begin
          s2_record s2;
          s2 = ipas[{vmid, book.live[i].res.page}].live[j];
          text = {text, $sformatf(" [%s via ipa %h%s]", answer_text(compose(book.live[i].res, s2.res)),
                                  {book.live[i].res.page, 12'h0},
                                  (book.live[i].current && s2.current) ? " current" : "")};
        end
      end
      return text;
    endfunction

    // table building, used by the bench to lay out guest and host tables
    function bit [47:0] alloc_s2_table();
      bit [47:0] pa;
      pa = next_s2_table;
      next_s2_table += 48'h1000;
      return pa;
    endfunction

    function bit [47:0] alloc_table_ipa(bit [47:12] s2_root);
      bit [47:0] ipa;
      ipa = next_table_ipa;
      next_table_ipa += 48'h1000;
      map_s2(s2_root, ipa, next_table_pa, 3, PERM_R | PERM_W);
      next_table_pa += 48'h1000;
      return ipa;
    endfunction

    function bit [47:0] alloc_ipa(int level);
      bit [47:0] ipa;
      case (level)
        1: begin
          ipa = next_ipa_1g;
          next_ipa_1g += 48'h4000_0000;
        end
        2: begin
          ipa = next_ipa_2m;
          next_ipa_2m += 48'h20_0000;
        end
        default: begin
          ipa = next_ipa_4k;
          next_ipa_4k += 48'h1000;
        end
      endcase
      return ipa;
    endfunction

    // random output address of a leaf; data pages are never read, so they may repeat
    function bit [47:0] random_pa(int level);
      bit [47:0] pa;
      pa = {8'($urandom_range(1, 254)), 28'($urandom()), 12'h000};
      return pa >> level_shift(level) << level_shift(level);
    endfunction

    // stage-2 mapping of an IPA at a level, adding tables where none are
    function void map_s2(bit [47:12] root, bit [47:0] ipa, bit [47:0] pa, int level, bit [2:0] perm);
      bit [47:0] table_pa;
      table_pa = {root, 12'h0};
      for (int l = 0; l < level; l++) begin
        bit [47:0] addr;
        bit [63:0] desc;
        addr = table_pa + desc_offset(ipa, l);
        desc = peek(addr);
        if (!desc[0] || !desc[1]) begin
          bit [47:0] next;
          next = alloc_s2_table();
          write(addr, table_desc(next));
          table_pa = next;
        end else
          table_pa = {desc[47:12], 12'h0};
      end
      write(table_pa + desc_offset(ipa, level), leaf_desc(pa, level, perm, 0));
    endfunction

    // PA of the stage-2 descriptor that translates an IPA at a level
    function bit [47:0] s2_desc_pa(bit [47:12] root, bit [47:0] ipa, int level);
      bit [47:0] table_pa;
      table_pa = {root, 12'h0};
      for (int l = 0; l < level; l++) begin
        bit [63:0] desc;
        desc = peek(table_pa + desc_offset(ipa, l));
        table_pa = {desc[47:12], 12'h0};
      end
      return table_pa + desc_offset(ipa, level);
    endfunction

    // PA of the stage-1 descriptor that translates a VA at a level
    function bit [47:0] s1_desc_pa(bit [47:12] s2_root, bit [47:12] s1_root, bit [47:0] va, int level);
      bit [47:0] table_ipa;
      step_t     t;
      table_ipa = {s1_root, 12'h0};
      for (int l = 0; l < level; l++) begin
        bit [63:0] desc;
        t = s2_walk(s2_root, table_ipa);
        desc = peek({t.page, 12'h0} + desc_offset(va, l));
        table_ipa = {desc[47:12], 12'h0};
      end
      t = s2_walk(s2_root, table_ipa);
      return {t.page, 12'h0} + desc_offset(va, level);
    endfunction

    // stage-1 mapping of a VA at a level, adding tables where none are
    function void map_s1(bit [47:12] s2_root, bit [47:12] s1_root, bit [47:0] va, bit [47:0] ipa, int level,
                         bit [2:0] perm, bit global);
      bit [47:0] table_ipa;
      table_ipa = {s1_root, 12'h0};
      for (int l = 0; l < level; l++) begin
        bit [47:0] addr;
        bit [63:0] desc;
        step_t     t;
        t = s2_walk(s2_root, table_ipa);
        addr = {t.page, 12'h0} + desc_offset(va, l);
        desc = peek(addr);
        if (!desc[0] || !desc[1]) begin
          bit [47:0] next;
          next = alloc_table_ipa(s2_root);
          write(addr, table_desc(next));
          table_ipa = next;
        end else
          table_ipa = {desc[47:12], 12'h0};
      end
      write(s1_desc_pa(s2_root, s1_root, va, level), leaf_desc(ipa, level, perm, global));
    endfunction

    // table descriptor for a fresh chain of tables from below a level down to a leaf
    function bit [63:0] s1_fresh_chain(bit [47:12] s2_root, bit [47:0] va, int level, bit [47:0] ipa,
                                       bit [2:0] perm);
      bit [47:0] top;
      bit [47:0] table_ipa;
      top = alloc_table_ipa(s2_root);
      table_ipa = top;
      for (int l = level + 1; l < 4; l++) begin
        step_t     t;
        bit [47:0] addr;
        t = s2_walk(s2_root, table_ipa);
        addr = {t.page, 12'h0} + desc_offset(va, l);
        if (l == 3)
          write(addr, leaf_desc(ipa, 3, perm, 0));
        else begin
          bit [47:0] next;
          next = alloc_table_ipa(s2_root);
          write(addr, table_desc(next));
          table_ipa = next;
        end
      end
      return table_desc(top);
    endfunction

  endclass

endpackage
