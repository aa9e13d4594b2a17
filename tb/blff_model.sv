`timescale 1ns/1ps

package blff_model_pkg;

  // WORD TYPES
  localparam bit [3:0] TYPE_PATTERN  = 4'h1;
  localparam bit [3:0] TYPE_PRELOAD  = 4'h2;
  localparam bit [3:0] TYPE_CAL      = 4'h3;
  localparam bit [3:0] TYPE_SHIFT    = 4'h4;
  localparam bit [3:0] TYPE_STEP     = 4'h5;
  localparam bit [3:0] TYPE_LEAD     = 4'h6;
  localparam bit [3:0] TYPE_ENABLE   = 4'h7;
  localparam bit [3:0] TYPE_INTERVAL = 4'h8;
  localparam bit [3:0] TYPE_READ_REG = 4'h9;
  localparam bit [3:0] TYPE_READ_TAP = 4'hA;
  localparam bit [3:0] TYPE_ERROR    = 4'hF;

  // TAP STATES
  localparam int TAP_KNOWN    = 0;
  localparam int TAP_TWO_WAYS = 1;   // either the first or the second candidate
  localparam int TAP_UNLOADED = 2;   // never written since power-up

  // STATUS BITS
  localparam int STATUS_DROPPED = 0;
  localparam int STATUS_LATE    = 1;
  localparam int STATUS_ERROR   = 2;
  localparam int STATUS_SATURATED = 3;

  // ARITHMETIC

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Division by 2**shift, rounded to nearest with ties to even.
  function automatic longint round_shift(longint value, int shift);
    longint quotient;
    longint remainder;
    longint half;
    if (shift == 0)
      return value;
    quotient  = value >>> shift;
    remainder = value - (quotient <<< shift);
    half      = longint'(1) <<< (shift - 1);
    if (remainder > half)
      quotient = quotient + 1;
    else if (remainder == half && quotient[0])
      quotient = quotient + 1;
    return quotient;
  endfunction

  // Floor of value / 2**shift.
  function automatic longint floor_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint correction_value(longint sum, int shift);
    return sat16(round_shift(sum, shift));
  endfunction

  // The range test comes before rounding, on the floor of the shifted sum.
  function automatic bit out_of_range(longint sum, int shift);
    longint value;
    value = floor_shift(sum, shift);
    return value > 32767 || value < -32768;
  endfunction

  function automatic longint fitted_tap(longint tap, longint residual, longint charge, int step);
    return sat16(tap + floor_shift(residual * charge, step));
  endfunction

  // RECORDS

  typedef struct {
    bit        has_response;
    bit [31:0] response;
    bit [31:0] open_bits;     // response bits that may take either value
    bit        value_open;    // READ_TAP of a tap that has two candidates
    bit        value_any;     // READ_TAP of a tap never loaded
    int        cavity;
    int        half;
    int        tap;
    int        group;
    bit [15:0] first;
    bit [15:0] second;
  } result_t;

  typedef struct packed {
    bit        valid;
    bit        known;
    bit        saturated;
    bit [15:0] i;
    bit [15:0] q;
  } correction_t;

  typedef correction_t [5:0] correction_set_t;

  // A set of taps that two events may or may not have reached, in the order
  // of the events: the taps that took the first candidate must all come
  // before those that kept the second.
  typedef struct {
    string     name;
    int        members;
    int        resolved;
    int        last_first;    // highest position that took the first candidate
    int        first_second;  // lowest position that kept the second
    int        took_first;
    int        kept_second;
    int        settled;       // taps whose candidates became one value
  } group_t;

  class blff_model;

    // REGISTERS AS WRITTEN
    bit [9:0]  cal[16];
    bit [4:0]  shift[6];
    bit [4:0]  step;
    bit [4:0]  lead;
    bit [13:0] enables;
    bit [3:0]  status;
    bit [3:0]  status_open;        // flags that may or may not have been raised
    bit        interval_set;
    bit [7:0]  interval_next;

    // SETTINGS OF THE PASS IN PROGRESS
    int        pass;
    bit [7:0]  interval;
    bit [9:0]  pass_cal[16];
    bit [4:0]  pass_shift[6];
    bit [4:0]  pass_step;
    bit [4:0]  pass_lead;
    bit [13:0] pass_enables;
    int        lead_pass;          // pass in which the last LEAD word took effect
    bit        lead_seen;
    bit        lead_written;

    // LOOKAHEAD, CHARGE AND LEAD BY PASS
    bit        slot_full[256];
    bit [3:0]  slot_code[256];
    int        charge_of[512];
    int        lead_of[512];

    // RESIDUALS
    bit [31:0] residual[6];
    bit        residual_new[6];

    // KERNELS, AS THE PASS IN PROGRESS READS THEM
    shortint   tap_value[6][2][256];
    shortint   tap_other[6][2][256];
    int        tap_state[6][2][256];
    int        tap_group[6][2][256];
    int        tap_position[6][2][256];

    // PRELOAD words that land behind the sweep, applied after the pass
    int        late_cavity[$];
    int        late_half[$];
    int        late_tap[$];
    shortint   late_value[$];

    // REFIT OF THE PASS IN PROGRESS
    bit        refit;
    int        refit_cavity;
    bit [31:0] refit_residual;
    bit        refit_cut;
    int        refit_cut_sweep;
    bit        preloaded[2][256];   // taps of the refitted cavity preloaded in this pass
    bit        correction_open[6];  // a tap of this pass was read before or after a write

    // LAST REFIT, kept in case a core reset stops its last writes
    bit        last_refit;
    int        last_refit_cavity;
    shortint   last_refit_old[2][256];
    bit        last_refit_open[2][256];   // open taps that the last refit moved

    // CORRECTIONS OF THE LAST FINISHED PASS
    correction_set_t corrections;

    // CASES MET, for the run summary
    int        ties_up;
    int        ties_down;
    int        saturated_high;
    int        saturated_low;
    int        full_scale_products;
    int        refits;
    int        saturation_flags;

    group_t    groups[$];
    int        errors;
    string     last_error;

    function new();
      errors              = 0;
      ties_up             = 0;
      ties_down           = 0;
      saturated_high      = 0;
      saturated_low       = 0;
      full_scale_products = 0;
      refits              = 0;
      saturation_flags    = 0;
      for (int c = 0; c < 6; c++)
        for (int h = 0; h < 2; h++)
          for (int k = 0; k < 256; k++) begin
            tap_value[c][h][k]    = 0;
            tap_other[c][h][k]    = 0;
            tap_state[c][h][k]    = TAP_UNLOADED;
            tap_group[c][h][k]    = -1;
            tap_position[c][h][k] = 0;
          end
      core_reset();
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
    endfunction

    // CORE RESET
    // Registers return to their reset values. The kernels keep their
    // contents, and the lookahead and history are cleared by pass 0.
    function void core_reset();
      for (int e = 0; e < 16; e++) begin
        cal[e]      = 0;
        pass_cal[e] = 0;
      end
      for (int c = 0; c < 6; c++) begin
        shift[c]           = 0;
        pass_shift[c]      = 0;
        residual[c]        = 0;
        residual_new[c]    = 0;
        correction_open[c] = 0;
      end
      step          = 0;
      lead          = 0;
      enables       = 0;
      status        = 0;
      status_open   = 0;
      interval_set  = 0;
      interval_next = 0;
      pass          = -1;
      interval      = 0;
      pass_step     = 0;
      pass_lead     = 0;
      pass_enables  = 0;
      lead_seen     = 0;
      lead_pass     = 0;
      lead_written  = 0;
      refit         = 0;
      refit_cut     = 0;
      last_refit    = 0;
      late_cavity.delete();
      late_half.delete();
      late_tap.delete();
      late_value.delete();
      for (int m = 0; m < 256; m++) begin
        slot_full[m] = 0;
        slot_code[m] = 0;
      end
      for (int j = 0; j < 512; j++) begin
        charge_of[j] = 0;
        lead_of[j]   = 0;
      end
    endfunction

    // The core enters reset with the sweep of the pass in progress at
    // position sweep (taps already read). Writes of the refit in progress,
    // and the last writes of the refit before it, may or may not have landed.
    function void core_reset_cut(int sweep);
      int group;
      if (refit && !refit_cut) begin
        group = new_group($sformatf("refit of cavity %0d cut by core reset", refit_cavity));
        for (int k = 0; k < 256; k++)
          for (int h = 0; h < 2; h++)
            if (255 - k < sweep && !preloaded[h][k])
              make_open(refit_cavity, h, k, fitted(refit_cavity, h, k), group, 255 - k);
      end
      else if (refit && refit_cut) begin
        group = new_group($sformatf("refit of cavity %0d cut by preload and core reset", refit_cavity));
        for (int k = 0; k < 256; k++)
          for (int h = 0; h < 2; h++)
            if (255 - k < sweep && 255 - k < refit_cut_sweep && !preloaded[h][k])
              make_open(refit_cavity, h, k, fitted(refit_cavity, h, k), group, 255 - k);
      end
      if (last_refit) begin
        group = new_group($sformatf("last writes of cavity %0d cut by core reset", last_refit_cavity));
        for (int k = 0; k < 256; k++)
          for (int h = 0; h < 2; h++)
            if (255 - k >= sweep && last_refit_open[h][k])
              fail($sformatf("model: tap %0d/%0d/%0d was open at its refit when %s", last_refit_cavity, h, k, groups[group].name));
            else if (255 - k >= sweep)
              reopen(last_refit_cavity, h, k, last_refit_old[h][k], group, 255 - k);
      end
      apply_late_writes();
      refit      = 0;
      last_refit = 0;
      core_reset();
    endfunction

    // PASS START
    function void pass_start(int p);
      int c;
      bit [7:0] slot;
      pass = p;
      if (p == 0)
        interval = 0;
      else if (interval_set)
        interval = interval_next;
      else
        interval = interval + 1;
      interval_set = 0;

      for (int e = 0; e < 16; e++)
        pass_cal[e] = cal[e];
      for (int k = 0; k < 6; k++) begin
        pass_shift[k]      = shift[k];
        correction_open[k] = 0;
      end
      // a LEAD word counts even when it repeats the value
      if (lead_written) begin
        lead_seen    = 1;
        lead_pass    = p;
        lead_written = 0;
      end
      pass_step    = step;
      pass_lead    = lead;
      pass_enables = enables;
      lead_of[p % 512] = lead;

      // lookahead read for the charge of the next pass
      if (p == 0) begin
        for (int m = 0; m < 256; m++)
          slot_full[m] = 0;
        charge_of[0] = 0;
        charge_of[1] = 0;
      end
      else begin
        slot = interval + 8'd1;
        charge_of[(p + 1) % 512] = slot_full[slot] ? int'(pass_cal[slot_code[slot]]) : 0;
        slot_full[slot] = 0;
      end

      // fitter decision
      refit     = 0;
      refit_cut = 0;
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 256; k++)
          preloaded[h][k] = 0;
      if (p >= 1) begin
        c = p % 6;
        refit_cavity   = c;
        refit_residual = residual[c];
        refit = pass_enables[8 + c] && residual_new[c] && !(lead_seen && p - lead_pass <= 255);
        residual_new[c] = 0;
      end
    endfunction

    // The bench saw responses dropped by a full response FIFO.
    function void response_dropped();
      status[STATUS_DROPPED] = 1;
    endfunction

    // SATURATION FLAG
    // Raised at edge S(p) + 260 by the corrections of pass p. A correction
    // with open taps may or may not have been out of range.
    function void raise_saturation(correction_set_t set);
      bit maybe;
      maybe = 0;
      for (int c = 0; c < 6; c++) begin
        if (!set[c].valid)
          continue;
        if (set[c].known && set[c].saturated) begin
          status[STATUS_SATURATED]      = 1;
          status_open[STATUS_SATURATED] = 0;
          saturation_flags++;
          return;
        end
        if (!set[c].known)
          maybe = 1;
      end
      if (maybe && !status[STATUS_SATURATED])
        status_open[STATUS_SATURATED] = 1;
    endfunction

    // All six residuals captured at an edge after the pass start handling.
    function void capture_residual(bit [191:0] data);
      for (int c = 0; c < 6; c++) begin
        residual[c]     = data[32 * c +: 32];
        residual_new[c] = 1;
      end
    endfunction

    // CHARGE HISTORY
    function int charge(int p);
      if (p < 1 || p > pass + 1)
        return 0;
      return charge_of[p % 512];
    endfunction

    // Delayed charge of the history word of pass j.
    function int delayed_charge(int j);
      int source;
      if (j < 1)
        return 0;
      source = j - lead_of[(j - 1) % 512];
      return charge(source);
    endfunction

    // TAPS
    function int new_group(string name);
      group_t g;
      g.name         = name;
      g.members      = 0;
      g.resolved     = 0;
      g.last_first   = -1;
      g.first_second = 1 << 30;
      g.took_first   = 0;
      g.kept_second  = 0;
      g.settled      = 0;
      groups.push_back(g);
      return groups.size() - 1;
    endfunction

    function shortint fitted_from(int h, int k, shortint tap);
      longint r;
      r = h == 0 ? longint'($signed(refit_residual[31:16])) : longint'($signed(refit_residual[15:0]));
      return shortint'(fitted_tap(tap, r, delayed_charge(pass - k), pass_step));
    endfunction

    function shortint fitted(int c, int h, int k);
      return fitted_from(h, k, tap_value[c][h][k]);
    endfunction

    // A two-way tap that the refit in progress moves on either side. A cut
    // or a read of its write would leave up to four values, which the model
    // does not follow.
    function bit open_and_moved(int c, int h, int k);
      if (tap_state[c][h][k] != TAP_TWO_WAYS)
        return 0;
      return fitted(c, h, k) != tap_value[c][h][k] || fitted_from(h, k, tap_other[c][h][k]) != tap_other[c][h][k];
    endfunction

    // The tap takes value_first or keeps its present value.
    function void make_open(int c, int h, int k, shortint value_first, int group, int position);
      if (tap_state[c][h][k] == TAP_UNLOADED)
        return;
      if (tap_state[c][h][k] == TAP_TWO_WAYS) begin
        fail($sformatf("model: tap %0d/%0d/%0d already open when %s", c, h, k, groups[group].name));
        return;
      end
      if (value_first == tap_value[c][h][k])
        return;
      tap_other[c][h][k]    = tap_value[c][h][k];
      tap_value[c][h][k]    = value_first;
      tap_state[c][h][k]    = TAP_TWO_WAYS;
      tap_group[c][h][k]    = group;
      tap_position[c][h][k] = position;
      groups[group].members++;
    endfunction

    // The tap holds its present value or went back to value_second.
    function void reopen(int c, int h, int k, shortint value_second, int group, int position);
      shortint present;
      if (tap_state[c][h][k] != TAP_KNOWN)
        return;
      present = tap_value[c][h][k];
      if (present == value_second)
        return;
      tap_other[c][h][k]    = value_second;
      tap_state[c][h][k]    = TAP_TWO_WAYS;
      tap_group[c][h][k]    = group;
      tap_position[c][h][k] = position;
      groups[group].members++;
    endfunction

    // A PRELOAD word that a reset may have lost: its value or the old one.
    function void reopen_preload(int c, int h, int k, int old_state, shortint old_value, int group, int position);
      for (int i = late_cavity.size() - 1; i >= 0; i--)
        if (late_cavity[i] == c && late_half[i] == h && late_tap[i] == k) begin
          write_tap(c, h, k, late_value[i]);
          late_cavity.delete(i);
          late_half.delete(i);
          late_tap.delete(i);
          late_value.delete(i);
          correction_open[c] = 1;
          break;
        end
      if (old_state == TAP_KNOWN)
        reopen(c, h, k, old_value, group, position);
      else
        tap_state[c][h][k] = TAP_UNLOADED;
    endfunction

    // A two-way tap whose candidates have become one value holds that value.
    // It tells nothing about which way it went, so it leaves its group's
    // order alone.
    function void settle_same(int c, int h, int k);
      if (tap_state[c][h][k] != TAP_TWO_WAYS || tap_value[c][h][k] != tap_other[c][h][k])
        return;
      if (tap_group[c][h][k] >= 0)
        groups[tap_group[c][h][k]].settled++;
      tap_state[c][h][k] = TAP_KNOWN;
      tap_group[c][h][k] = -1;
    endfunction

    // Settle a tap from the value read back. Returns 0 if the value is
    // neither candidate. A read that matches both candidates is no evidence.
    function bit resolve(int c, int h, int k, int group, bit [15:0] first, bit [15:0] second, bit [15:0] value);
      bit took_first;
      if (value != first && value != second)
        return 0;
      if (first == second) begin
        settle_same(c, h, k);
        return 1;
      end
      took_first = value == first;
      if (group >= 0 && tap_state[c][h][k] == TAP_TWO_WAYS && tap_group[c][h][k] == group) begin
        if (!took_first)
          tap_value[c][h][k] = tap_other[c][h][k];
        tap_state[c][h][k] = TAP_KNOWN;
        tap_group[c][h][k] = -1;
        groups[group].resolved++;
        if (took_first)
          groups[group].took_first++;
        else
          groups[group].kept_second++;
        if (took_first && tap_position[c][h][k] > groups[group].last_first)
          groups[group].last_first = tap_position[c][h][k];
        if (!took_first && tap_position[c][h][k] < groups[group].first_second)
          groups[group].first_second = tap_position[c][h][k];
        if (groups[group].last_first >= groups[group].first_second)
          fail($sformatf("%s: position %0d took the new value after position %0d kept the old one",
                         groups[group].name, groups[group].last_first, groups[group].first_second));
      end
      return 1;
    endfunction

    // An UNLOADED tap read back becomes known.
    function void learn(int c, int h, int k, bit [15:0] value);
      if (tap_state[c][h][k] == TAP_UNLOADED) begin
        tap_value[c][h][k] = shortint'(value);
        tap_state[c][h][k] = TAP_KNOWN;
      end
    endfunction

    function void write_tap(int c, int h, int k, shortint value);
      tap_value[c][h][k] = value;
      tap_state[c][h][k] = TAP_KNOWN;
      tap_group[c][h][k] = -1;
    endfunction

    function void apply_late_writes();
      while (late_cavity.size() > 0) begin
        write_tap(late_cavity[0], late_half[0], late_tap[0], late_value[0]);
        void'(late_cavity.pop_front());
        void'(late_half.pop_front());
        void'(late_tap.pop_front());
        void'(late_value.pop_front());
      end
    endfunction

    function int open_taps(int c);
      int count = 0;
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 256; k++)
          if (tap_state[c][h][k] != TAP_KNOWN)
            count++;
      return count;
    endfunction

    // A stored value now, for READ_TAP: a PRELOAD behind the sweep is stored
    // already though the pass has not read it.
    function void stored(int c, int h, int k, output int state, output shortint value, output shortint other, output int group);
      state = tap_state[c][h][k];
      value = tap_value[c][h][k];
      other = tap_other[c][h][k];
      group = tap_group[c][h][k];
      for (int i = late_cavity.size() - 1; i >= 0; i--)
        if (late_cavity[i] == c && late_half[i] == h && late_tap[i] == k) begin
          state = TAP_KNOWN;
          value = late_value[i];
          return;
        end
    endfunction

    // WORD EXECUTION
    // sweep_early and sweep_late bound the number of taps that the pass in
    // progress had read when the word was executed.
    function result_t execute(bit [31:0] word, int sweep_early, int sweep_late);
      result_t   result;
      bit [3:0]  kind;
      int        c;
      int        h;
      int        k;
      int        entry;
      bit [7:0]  m;
      int        state;
      shortint   value;
      shortint   other;
      int        group;

      result.has_response = 1;
      result.response     = word;
      result.open_bits    = 0;
      result.value_open   = 0;
      result.value_any    = 0;
      result.cavity       = 0;
      result.half         = 0;
      result.tap          = 0;
      result.group        = -1;
      result.first        = 0;
      result.second       = 0;
      kind = word[31:28];
      c    = word[27:25];
      h    = word[24];
      k    = word[23:16];

      if ((kind == TYPE_PRELOAD || kind == TYPE_SHIFT || kind == TYPE_READ_TAP) && c >= 6)
        kind = TYPE_ERROR;

      case (kind)
        TYPE_PATTERN: begin
          result.has_response = 0;
          m = word[27:20];
          if (m == 8'(interval + 8'd1))
            status[STATUS_LATE] = 1;
          else begin
            slot_full[m] = 1;
            slot_code[m] = word[3:0];
          end
        end

        TYPE_PRELOAD: begin
          if (last_refit && c == last_refit_cavity)
            last_refit_open[h][k] = 0;
          if (255 - k < sweep_early) begin
            late_cavity.push_back(c);
            late_half.push_back(h);
            late_tap.push_back(k);
            late_value.push_back(shortint'(word[15:0]));
          end
          else begin
            if (255 - k < sweep_late)
              correction_open[c] = 1;
            write_tap(c, h, k, shortint'(word[15:0]));
          end
          if (refit && c == refit_cavity) begin
            preloaded[h][k] = 1;
            if (!refit_cut) begin
              refit_cut       = 1;
              refit_cut_sweep = sweep_late;
            end
          end
        end

        TYPE_CAL:
          cal[word[19:16]] = word[9:0];

        TYPE_SHIFT:
          shift[c] = word[4:0];

        TYPE_STEP:
          step = word[4:0];

        TYPE_LEAD: begin
          lead         = word[4:0];
          lead_written = 1;
        end

        TYPE_ENABLE:
          enables = {word[13:8], 2'b00, word[5:0]};

        TYPE_INTERVAL: begin
          interval_set  = 1;
          interval_next = word[7:0];
        end

        TYPE_READ_REG: begin
          if (word[7:0] == 8'h1C)
            result.open_bits = {28'd0, status_open};
          result.response = {4'h9, 4'h0, word[7:0], read_register(word[7:0])};
        end

        TYPE_READ_TAP: begin
          stored(c, h, k, state, value, other, group);
          if ((state == TAP_TWO_WAYS && refit && c == refit_cavity && !preloaded[h][k]
               && !(refit_cut && 255 - k >= refit_cut_sweep) && open_and_moved(c, h, k))
              || (state == TAP_KNOWN && last_refit && c == last_refit_cavity && last_refit_open[h][k]))
            fail($sformatf("model: READ_TAP of open tap %0d/%0d/%0d meets a write of the fitter", c, h, k));
          result.response = {4'hA, word[27:16], value};
          result.cavity   = c;
          result.half     = h;
          result.tap      = k;
          if (state == TAP_TWO_WAYS) begin
            result.value_open = 1;
            result.group      = group;
            result.first      = value;
            result.second     = other;
          end
          else if (state == TAP_UNLOADED)
            result.value_any = 1;
          else if (refit && c == refit_cavity && !preloaded[h][k] && !(refit_cut && 255 - k >= refit_cut_sweep)) begin
            // the read waits for the fitter, which may or may not have written the tap
            result.value_open = 1;
            result.first      = fitted(c, h, k);
            result.second     = value;
          end
          else if (last_refit && c == last_refit_cavity) begin
            result.value_open = 1;
            result.first      = value;
            result.second     = last_refit_old[h][k];
          end
        end

        default: begin
          status[STATUS_ERROR] = 1;
          result.response = {4'hF, word[27:0]};
        end
      endcase
      return result;
    endfunction

    function bit [15:0] read_register(bit [7:0] address);
      bit [15:0] value;
      value = 0;
      if (address < 8'h10)
        value = cal[address[3:0]];
      else if (address >= 8'h10 && address <= 8'h15)
        value = shift[address - 8'h10];
      else if (address == 8'h18)
        value = step;
      else if (address == 8'h19)
        value = lead;
      else if (address == 8'h1A)
        value = enables;
      else if (address == 8'h1B)
        value = interval;
      else if (address == 8'h1C) begin
        value       = status;
        status      = 0;
        status_open = 0;
      end
      return value;
    endfunction

    function void count_cases(longint sum, int shift);
      longint quotient;
      longint rounded;
      if (shift > 0) begin
        quotient = sum >>> shift;
        if (sum - (quotient <<< shift) == (longint'(1) <<< (shift - 1))) begin
          if (quotient[0])
            ties_up++;
          else
            ties_down++;
        end
      end
      rounded = round_shift(sum, shift);
      if (rounded > 32767)
        saturated_high++;
      if (rounded < -32768)
        saturated_low++;
    endfunction

    // END OF THE READS OF PASS p
    // Computes the corrections that the pass sends and writes its refit.
    function void finish_pass(int p);
      longint sum_i;
      longint sum_q;
      int     q;
      bit     known;

      for (int c = 0; c < 6; c++) begin
        corrections[c].valid = p >= 1 && pass_enables[c];
        corrections[c].known = 0;
        corrections[c].saturated = 0;
        corrections[c].i     = 0;
        corrections[c].q     = 0;
        if (!corrections[c].valid)
          continue;
        sum_i = 0;
        sum_q = 0;
        known = !correction_open[c];
        for (int k = 0; k < 256; k++) begin
          q = charge(p - k);
          if (q == 0)
            continue;
          if (tap_state[c][0][k] != TAP_KNOWN || tap_state[c][1][k] != TAP_KNOWN)
            known = 0;
          sum_i += longint'(q) * longint'(tap_value[c][0][k]);
          sum_q += longint'(q) * longint'(tap_value[c][1][k]);
          if (q == 1023 && (tap_value[c][0][k] == -32768 || tap_value[c][0][k] == 32767))
            full_scale_products++;
          if (q == 1023 && (tap_value[c][1][k] == -32768 || tap_value[c][1][k] == 32767))
            full_scale_products++;
        end
        if (known) begin
          count_cases(sum_i, pass_shift[c]);
          count_cases(sum_q, pass_shift[c]);
        end
        corrections[c].known = known;
        corrections[c].saturated = out_of_range(sum_i, pass_shift[c]) || out_of_range(sum_q, pass_shift[c]);
        corrections[c].i     = 16'(correction_value(sum_i, pass_shift[c]));
        corrections[c].q     = 16'(correction_value(sum_q, pass_shift[c]));
      end

      last_refit = 0;
      if (refit) begin
        int group = -1;
        shortint next[2][256];
        refits++;
        for (int h = 0; h < 2; h++)
          for (int k = 0; k < 256; k++) begin
            last_refit_old[h][k]  = tap_value[refit_cavity][h][k];
            last_refit_open[h][k] = open_and_moved(refit_cavity, h, k);
            next[h][k]            = fitted(refit_cavity, h, k);
          end
        if (refit_cut)
          group = new_group($sformatf("refit of cavity %0d in pass %0d cut by PRELOAD", refit_cavity, p));
        for (int h = 0; h < 2; h++)
          for (int k = 0; k < 256; k++) begin
            if (preloaded[h][k])
              continue;
            if (tap_state[refit_cavity][h][k] == TAP_TWO_WAYS) begin
              if (refit_cut && 255 - k < refit_cut_sweep)
                fail($sformatf("model: open tap %0d/%0d/%0d met a cut refit", refit_cavity, h, k));
              if (refit_cut)
                continue;

              // both candidates take the same update, and saturation can
              // bring them together
              tap_other[refit_cavity][h][k] = fitted_from(h, k, tap_other[refit_cavity][h][k]);
              tap_value[refit_cavity][h][k] = next[h][k];
              settle_same(refit_cavity, h, k);
            end
            else if (tap_state[refit_cavity][h][k] == TAP_KNOWN) begin
              if (!refit_cut)
                tap_value[refit_cavity][h][k] = next[h][k];
              else if (255 - k < refit_cut_sweep)
                make_open(refit_cavity, h, k, next[h][k], group, 255 - k);
            end
          end
        last_refit        = !refit_cut;
        last_refit_cavity = refit_cavity;
      end
      refit = 0;
      apply_late_writes();
    endfunction

  endclass

endpackage
