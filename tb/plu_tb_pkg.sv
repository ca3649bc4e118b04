package plu_tb_pkg;
  import plu_pkg::*;

  localparam int PIXELS = 64 * 64 * 4;
  localparam int OWNERS = NUM_CORES * 1024;

  // register map
  localparam logic [11:0] ADDR_ORIGIN = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_POOL_SHORT_BANKS = 12'h008;
  localparam logic [11:0] ADDR_ILLEGAL_OPS = 12'h00C;
  localparam logic [11:0] ADDR_NONOWNER_RELEASES = 12'h010;
  localparam logic [11:0] ADDR_REGION_MISSES = 12'h014;
  localparam logic [11:0] ADDR_PARAMS = 12'h018;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // run state shared with the bench
  int cycle = 0;
  int miss_count = 0;

  function automatic void miss(string text);
    miss_count++;
    $display("MISS cycle %0d (%0t): %s", cycle, $time, text);
  endfunction

  // xorshift generator, so runs repeat whatever the simulator's own seed
  class random_source;
    bit [31:0] state;

    function new(int seed);
      state = 32'h9e3779b9 ^ seed;
      if (state == 0)
        state = 32'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // address map
  function automatic int slice_of(int quad_x, int quad_y);
    logic [5:0] ox;
    logic [5:0] oy;
    logic [2:0] s;
    ox = quad_x[5:0];
    oy = quad_y[5:0];
    s[0] = ox[0] ^ oy[1] ^ oy[4];
    s[1] = ox[1] ^ oy[0] ^ ox[4];
    s[2] = oy[1] ^ ox[2] ^ oy[2] ^ ox[5] ^ oy[5];
    return int'(s);
  endfunction

  function automatic int bank_of(int quad_x, int quad_y);
    logic [5:0] ox;
    logic [5:0] oy;
    logic b;
    ox = quad_x[5:0];
    oy = quad_y[5:0];
    b = oy[0] ^ ox[3] ^ oy[3];
    return 2 * slice_of(quad_x, quad_y) + int'(b);
  endfunction

  function automatic int address_of(int quad_x, int quad_y);
    logic [5:0] ox;
    logic [5:0] oy;
    ox = quad_x[5:0];
    oy = quad_y[5:0];
    return int'({oy[5:2], ox[5:2]});
  endfunction

  // quad offset (ox, oy) packed as oy*64+ox for a bank number and word address
  function automatic int quad_at(int bank, int address);
    int ox;
    int oy;
    for (int low = 0; low < 16; low++) begin
      ox = (address % 16) * 4 + low % 4;
      oy = (address / 16) * 4 + low / 4;
      if (bank_of(ox, oy) == bank)
        return oy * 64 + ox;
    end
    return -1;
  endfunction

  function automatic int pixel_key(int quad_x, int quad_y, int pixel);
    return ((quad_y % 64) * 64 + (quad_x % 64)) * 4 + pixel;
  endfunction

  function automatic bit same_quad(int x0, int y0, int x1, int y1);
    return (x0 % 64 == x1 % 64) && (y0 % 64 == y1 % 64);
  endfunction

  function automatic bit outside_region(int quad_x, int quad_y, int origin_x, int origin_y);
    return ((quad_x - origin_x) & 2047) >= 64 || ((quad_y - origin_y) & 2047) >= 64;
  endfunction

  function automatic request_t make_request(logic [1:0] op, int quad_x, int quad_y, int mask, int warp, int tag);
    request_t r;
    r.op = op;
    r.quad_x = COORD_WIDTH'(quad_x);
    r.quad_y = COORD_WIDTH'(quad_y);
    r.mask = MASK_WIDTH'(mask);
    r.warp = WARP_WIDTH'(warp);
    r.tag = TAG_WIDTH'(tag);
    return r;
  endfunction

  function automatic bit one_hot(int mask);
    return mask == 1 || mask == 2 || mask == 4 || mask == 8;
  endfunction

  class acquire_record;
    int id;
    int core;
    int tag;
    int warp;
    int quad_x;
    int quad_y;
    int mask;
    int pending;
    int granted;
    int deferred;
    int accept_cycle;
    int first_wake_cycle = -1;
    int wakes;
    bit open = 1;
  endclass

  // transaction-level model: pixel owners from delivered grants, waiters in acceptance order
  class lock_model;
    bit held[PIXELS];
    int owner[PIXELS];
    int waiting[PIXELS][$];
    acquire_record records[$];
    int open_records[OWNERS][$];
    int outstanding[NUM_CORES];
    int illegal_ops;
    int nonowner_releases;
    int region_misses;
    int origin_x;
    int origin_y;
    int accepted;
    int wakes;
    int later_wakes;
    int order_checks;
    // most waiter entries each bank can hold for the acquires not yet granted, two for a pixel and one more a waiter
    int pool_bound[NUM_BANKS];

    function new();
      clear();
    endfunction

    // main reset: every lock and waiter is lost
    function void clear();
      foreach (held[k]) begin
        held[k] = 0;
        owner[k] = 0;
        waiting[k].delete();
      end
      foreach (records[i])
        records[i].open = 0;
      foreach (open_records[o])
        open_records[o].delete();
      foreach (outstanding[c])
        outstanding[c] = 0;
      foreach (pool_bound[b])
        pool_bound[b] = 0;
      illegal_ops = 0;
      nonowner_releases = 0;
      region_misses = 0;
      origin_x = 0;
      origin_y = 0;
    endfunction

    function int owner_of(int core, int tag);
      return core * 1024 + tag;
    endfunction

    function void close_if_done(acquire_record r);
      int o;
      if (!r.open || r.pending != 0 || r.granted != 0)
        return;
      r.open = 0;
      o = owner_of(r.core, r.tag);
      foreach (open_records[o][j])
        if (open_records[o][j] == r.id) begin
          open_records[o].delete(j);
          break;
        end
    endfunction

    // the owner gives up one pixel: every open record of that owner on the quad loses it
    function void drop_pixel(int o, int quad_x, int quad_y, int pixel);
      int ids[$];
      held[pixel_key(quad_x, quad_y, pixel)] = 0;
      ids = open_records[o];
      foreach (ids[j]) begin
        acquire_record r = records[ids[j]];
        if (same_quad(r.quad_x, r.quad_y, quad_x, quad_y)) begin
          r.granted &= ~(1 << pixel);
          close_if_done(r);
        end
      end
    endfunction

    // returns the record id of an acquire or -1, and parked marks release pixels known to be parked at the bank
    function int accept(int core, request_t req, int parked = 0);
      int o;
      int id;
      int mask;
      int x;
      int y;
      bit nonowner;
      accepted++;
      if (req.op != OP_ACQUIRE && req.op != OP_RELEASE) begin
        illegal_ops++;
        return -1;
      end
      x = int'(req.quad_x);
      y = int'(req.quad_y);
      mask = int'(req.mask);
      if (outside_region(x, y, origin_x, origin_y))
        region_misses++;
      o = owner_of(core, int'(req.tag));

      if (req.op == OP_ACQUIRE) begin
        acquire_record r = new;
        id = records.size();
        r.id = id;
        r.core = core;
        r.tag = int'(req.tag);
        r.warp = int'(req.warp);
        r.quad_x = x;
        r.quad_y = y;
        r.mask = mask;
        r.pending = mask;
        r.accept_cycle = cycle;
        records.push_back(r);
        if (mask == 0) begin
          r.open = 0;
          return id;
        end
        open_records[o].push_back(id);
        outstanding[core]++;
        for (int i = 0; i < 4; i++)
          if (mask[i]) begin
            pool_bound[bank_of(x, y)] += waiting[pixel_key(x, y, i)].size() == 0 ? 2 : 1;
            waiting[pixel_key(x, y, i)].push_back(id);
          end
        return id;
      end

      nonowner = 0;
      for (int i = 0; i < 4; i++) begin
        int key;
        acquire_record earlier;
        if (!mask[i])
          continue;
        key = pixel_key(x, y, i);
        earlier = null;
        foreach (open_records[o][j]) begin
          acquire_record r = records[open_records[o][j]];
          if (same_quad(r.quad_x, r.quad_y, x, y) && r.pending[i])
            earlier = r;
        end
        if (parked[i])
          nonowner = 1;
        else if (earlier != null)
          // same port, same quad: the acquire reaches the bank first and is expected to take the pixel
          earlier.deferred |= 1 << i;
        else if (held[key] && owner[key] == o)
          drop_pixel(o, x, y, i);
        else
          nonowner = 1;
      end
      if (nonowner)
        nonowner_releases++;
      return -1;
    endfunction

    // checks one delivered wake, returns its record id or -1
    function int wake(int core, wake_t w);
      int o;
      int mask;
      acquire_record r;
      o = owner_of(core, int'(w.tag));
      mask = int'(w.mask);
      if (mask == 0) begin
        miss($sformatf("core %0d wake with empty mask (warp %0d tag %0d)", core, w.warp, w.tag));
        return -1;
      end
      r = null;
      foreach (open_records[o][j]) begin
        acquire_record candidate = records[open_records[o][j]];
        if ((candidate.pending & mask) != 0) begin
          r = candidate;
          break;
        end
      end
      if (r == null) begin
        miss($sformatf("core %0d unexpected wake warp %0d tag %0d mask %b", core, w.warp, w.tag, w.mask));
        return -1;
      end
      if ((mask & ~r.pending) != 0)
        miss($sformatf("core %0d tag %0d wake mask %b grants pixels not waiting (pending %b)", core, w.tag, w.mask, r.pending[3:0]));
      if (int'(w.warp) != r.warp)
        miss($sformatf("core %0d tag %0d wake warp %0d, acquire had warp %0d", core, w.tag, w.warp, r.warp));
      if (r.wakes > 0 && !one_hot(mask))
        miss($sformatf("core %0d tag %0d later wake mask %b is not one-hot", core, w.tag, w.mask));

      for (int i = 0; i < 4; i++) begin
        int key;
        bit regrant;
        if (!(mask[i] && r.pending[i]))
          continue;
        key = pixel_key(r.quad_x, r.quad_y, i);
        regrant = held[key] && owner[key] == o;
        if (held[key] && !regrant)
          miss($sformatf("pixel %0d of quad (%0d,%0d) granted to core %0d tag %0d while owned by core %0d tag %0d",
                         i, r.quad_x, r.quad_y, core, w.tag, owner[key] / 1024, owner[key] % 1024));
        if (!regrant)
          foreach (waiting[key][j]) begin
            acquire_record earlier = records[waiting[key][j]];
            if (earlier.id == r.id)
              break;
            if (earlier.pending[i] && ((earlier.core == r.core && earlier.accept_cycle < r.accept_cycle) ||
                                       (earlier.first_wake_cycle >= 0 && earlier.first_wake_cycle < r.accept_cycle)))
              miss($sformatf("pixel %0d of quad (%0d,%0d) granted to core %0d tag %0d ahead of core %0d tag %0d, which parked first",
                             i, r.quad_x, r.quad_y, core, w.tag, earlier.core, earlier.tag));
          end
        foreach (waiting[key][j])
          if (waiting[key][j] == r.id) begin
            waiting[key].delete(j);
            pool_bound[bank_of(r.quad_x, r.quad_y)] -= waiting[key].size() == 0 ? 2 : 1;
            break;
          end
        foreach (waiting[key][j]) begin
          acquire_record later = records[waiting[key][j]];
          if ((later.core == r.core && later.accept_cycle > r.accept_cycle) ||
              (r.first_wake_cycle >= 0 && r.first_wake_cycle < later.accept_cycle))
            order_checks++;
        end
        held[key] = 1;
        owner[key] = o;
        r.pending &= ~(1 << i);
        if (r.deferred[i]) begin
          r.deferred &= ~(1 << i);
          drop_pixel(o, r.quad_x, r.quad_y, i);
        end else
          r.granted |= 1 << i;
      end

      wakes++;
      if (r.wakes > 0)
        later_wakes++;
      if (r.wakes == 0)
        r.first_wake_cycle = cycle;
      r.wakes++;
      if (r.pending == 0)
        outstanding[r.core]--;
      close_if_done(r);
      return r.id;
    endfunction

    function int open_count();
      int n;
      n = 0;
      foreach (open_records[o])
        n += open_records[o].size();
      return n;
    endfunction

    function int waiting_count();
      int n;
      n = 0;
      foreach (records[i])
        if (records[i].open && records[i].pending != 0)
          n++;
      return n;
    endfunction

    // every acquire granted and every pixel given back
    function void check_drained(string when);
      int shown;
      shown = 0;
      foreach (records[i]) begin
        acquire_record r = records[i];
        if (r.open && shown < 8) begin
          miss($sformatf("%s: core %0d tag %0d acquire of quad (%0d,%0d) mask %b accepted in cycle %0d still has pending %b granted %b",
                         when, r.core, r.tag, r.quad_x, r.quad_y, r.mask[3:0], r.accept_cycle, r.pending[3:0], r.granted[3:0]));
          shown++;
        end
      end
      foreach (held[k])
        if (held[k] && shown < 8) begin
          miss($sformatf("%s: pixel %0d of quad (%0d,%0d) still held by core %0d tag %0d",
                         when, k % 4, (k / 4) % 64, k / 256, owner[k] / 1024, owner[k] % 1024));
          shown++;
        end
    endfunction
  endclass

  // waiter entries as the interface allocates them, fed with the parks and pops that the bench has seen a bank
  // perform. Parks settled together go in accepting order, which need not be the bank's. The count of free entries
  // stays exact all the same, and so does the set of entries in use until one of their lists is popped.
  class pool_map;
    bit used [NUM_BANKS][256];
    int next [NUM_BANKS][256];
    bit listed [PIXELS];
    int head [PIXELS];
    int tail [PIXELS];

    function new();
      for (int b = 0; b < NUM_BANKS; b++)
        clear(b);
    endfunction

    function void clear(int bank);
      for (int e = 0; e < 256; e++) begin
        used[bank][e] = 0;
        next[bank][e] = 0;
      end
      for (int k = 0; k < PIXELS; k++)
        if (bank_of((k / 4) % 64, k / 256) == bank)
          listed[k] = 0;
    endfunction

    function int free_count(int bank);
      int n;
      n = 0;
      for (int e = 0; e < 256; e++)
        n += used[bank][e] ? 0 : 1;
      return n;
    endfunction

    function int lowest_free(int bank);
      for (int e = 0; e < 256; e++)
        if (!used[bank][e])
          return e;
      return -1;
    endfunction

    // -1 once the bank has no free entry
    function int allocate(int bank);
      int e;
      e = lowest_free(bank);
      if (e >= 0)
        used[bank][e] = 1;
      return e;
    endfunction

    function bit has_waiters(int quad_x, int quad_y, int pixel);
      return listed[pixel_key(quad_x, quad_y, pixel)];
    endfunction

    function int spare_of(int quad_x, int quad_y, int pixel);
      int key;
      key = pixel_key(quad_x, quad_y, pixel);
      return listed[key] ? tail[key] : -1;
    endfunction

    // returns the entry that takes the waiter
    function int park(int quad_x, int quad_y, int pixel);
      int key;
      int bank;
      int entry;
      int added;
      key = pixel_key(quad_x, quad_y, pixel);
      bank = bank_of(quad_x, quad_y);
      if (!listed[key]) begin
        entry = allocate(bank);
        head[key] = entry;
        listed[key] = 1;
      end else
        entry = tail[key];
      added = allocate(bank);
      tail[key] = added;
      if (entry >= 0)
        next[bank][entry] = added;
      return entry;
    endfunction

    function void park_mask(int quad_x, int quad_y, int mask);
      for (int i = 0; i < 4; i++)
        if (mask[i])
          void'(park(quad_x, quad_y, i));
    endfunction

    // the head waiter leaves, and the spare goes with the last one; returns the head's entry
    function int pop(int quad_x, int quad_y, int pixel);
      int key;
      int bank;
      int entry;
      key = pixel_key(quad_x, quad_y, pixel);
      bank = bank_of(quad_x, quad_y);
      if (!listed[key])
        return -1;
      entry = head[key];
      used[bank][entry] = 0;
      if (next[bank][entry] == tail[key]) begin
        used[bank][tail[key]] = 0;
        listed[key] = 0;
      end else
        head[key] = next[bank][entry];
      return entry;
    endfunction
  endclass

endpackage
