package fvc_model_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int SETS = 256;
  localparam int WAYS = 4;
  localparam int CLASSES = 128;
  localparam int DESCRIPTORS = 256;
  localparam int PENDING_ENTRIES = 16;

  // TIMING ALLOWANCES IN CLK CYCLES
  localparam int INSTALL_SETTLE = 32;
  localparam int COUNTER_SLACK = 2;    // bench sampling against the split point of a counter access
  localparam int INIT_MIN = 256;       // initialization runs 256 to 300 cycles after reset
  localparam int INIT_MAX = 300;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h008;
  localparam logic [11:0] ADDR_ID = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4656_4301;

  localparam logic [31:0] POLY_CRC32 = 32'h04C1_1DB7;
  localparam logic [31:0] POLY_CRC32C = 32'h1EDC_6F41;

  // SIGNATURE
  function automatic logic [31:0] crc_serial(input logic [319:0] key, input logic [31:0] poly);
    logic [31:0] crc;
    logic feedback;
    crc = '1;
    for (int i = 319; i >= 0; i--) begin
      feedback = crc[31] ^ key[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [63:0] signature_of(input logic [319:0] key);
    return {crc_serial(key, POLY_CRC32C), crc_serial(key, POLY_CRC32)};
  endfunction

  function automatic int slice_of(input logic [63:0] signature);
    return int'(signature[1:0]);
  endfunction

  function automatic int set_of(input logic [63:0] signature);
    return int'(signature[9:2]);
  endfunction

  function automatic logic [6:0] class_of(input logic [319:0] key);
    return key[310:304];
  endfunction

  // RECORDS
  typedef struct {
    longint arrival;
    logic [63:0] signature;
    logic [6:0] class_index;
    logic [13:0] length;
    longint accepted;
    int generation;
    longint drop_deadline;  // 0 while the packet is live
    bit gone;
  } packet_t;

  typedef struct {
    longint at;
    logic [31:0] verdict;
    int generation;
  } install_t;

  typedef struct {
    longint start;     // acceptance of the packet sent to inspection
    int install;       // index into the flow's installs, -1 while waiting
    int generation;
  } epoch_t;

  // A value holds from at until the next entry's settled cycle. A lookup settles when it is
  // accepted, an AHB write somewhere between its address phase and the end of its data phase.
  typedef struct {
    longint at;
    longint settled;
    logic [63:0] value;
  } history_t;

  class flow_record;
    logic [63:0] signature;
    install_t installs[$];
    epoch_t epochs[$];
    longint last_forward_arrival = -1;
    int last_forward_install = -1;
    int unsigned live_handles[$];  // arrival order
  endclass

  class fvc_model;

    // PACKETS AND FLOWS
    packet_t packets[int unsigned];
    flow_record flows[logic [63:0]];
    longint next_arrival = 0;
    int live_packets = 0;
    int waiting[SLICES];
    int unsigned dropping[$];

    // CACHE
    bit tag_valid[SLICES][SETS][WAYS];
    logic [63:0] tag_signature[SLICES][SETS][WAYS];
    logic [2:0] lru[SLICES][SETS];
    int distinct_installs[SLICES][SETS];
    bit installed_here[SLICES][SETS][logic [63:0]];

    // COUNTERS AND CONTEXT
    history_t packet_history[CLASSES][$];
    history_t byte_history[CLASSES][$];
    history_t context_history[CLASSES][$];
    logic [63:0] packet_count[CLASSES];
    logic [63:0] byte_count[CLASSES];
    logic [31:0] hold_low = '0;
    logic [63:0] sample_candidates[$];
    bit sample_unknown = 1;

    int generation = 0;  // counts core clears, so that installs before a clear judge no later packet
    int errors = 0;

    function new();
      clear_all(0);
    endfunction

    function void error(input longint cycle, input string text);
      errors++;
      if (errors <= 40)
        $display("CHECK FAILED at cycle %0d: %s", cycle, text);
    endfunction

    // CORE CLEAR
    // A core reset or the start of MBIST drops every packet inside the block. Packets already in
    // the output registers can still leave for a few cycles, so they get a deadline instead.
    function void clear_all(input longint cycle, input int grace = 1, input bit registers_too = 1);
      foreach (flows[signature]) begin
        foreach (flows[signature].live_handles[i]) begin
          int unsigned handle = flows[signature].live_handles[i];
          if (packets[handle].drop_deadline == 0) begin
            packets[handle].drop_deadline = cycle + grace;
            dropping.push_back(handle);
          end
        end
      end
      for (int s = 0; s < SLICES; s++)
        waiting[s] = 0;
      for (int s = 0; s < SLICES; s++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int w = 0; w < WAYS; w++) begin
            tag_valid[s][set][w] = 0;
            tag_signature[s][set][w] = '0;
          end
          lru[s][set] = '0;
          distinct_installs[s][set] = 0;
          installed_here[s][set].delete();
        end
      end
      for (int c = 0; c < CLASSES; c++) begin
        packet_count[c] = '0;
        byte_count[c] = '0;
        packet_history[c].delete();
        byte_history[c].delete();
        context_history[c].delete();
        packet_history[c].push_back('{cycle, cycle, 64'd0});
        byte_history[c].push_back('{cycle, cycle, 64'd0});
        context_history[c].push_back('{cycle, cycle, 64'd0});
      end
      if (registers_too) begin
        hold_low = '0;
        sample_candidates.delete();
        sample_candidates.push_back(64'd0);
        sample_unknown = 0;
      end
      generation++;
    endfunction

    // An access cut off by an AHB reset may or may not have reached the core.
    function void access_lost(input bit write, input logic [11:0] address);
      if (address >= 12'h400 && !write && !address[2])
        sample_unknown = 1;
    endfunction

    // Packets whose deadline passed are gone for good.
    function void retire_dropped(input longint cycle);
      int unsigned kept[$];
      foreach (dropping[i]) begin
        int unsigned handle = dropping[i];
        if (packets[handle].gone)
          continue;
        if (cycle > packets[handle].drop_deadline)
          leave(handle);
        else
          kept.push_back(handle);
      end
      dropping = kept;
    endfunction

    function void leave(input int unsigned handle);
      flow_record flow = flows[packets[handle].signature];
      packets[handle].gone = 1;
      live_packets--;
      foreach (flow.live_handles[i])
        if (flow.live_handles[i] == handle) begin
          flow.live_handles.delete(i);
          break;
        end
    endfunction

    // TREE PSEUDO-LRU
    function int victim_way(input int slice, input int set);
      for (int w = 0; w < WAYS; w++)
        if (!tag_valid[slice][set][w])
          return w;
      if (lru[slice][set][0] == 0)
        return lru[slice][set][1] ? 1 : 0;
      return lru[slice][set][2] ? 3 : 2;
    endfunction

    function void touch_way(input int slice, input int set, input int way);
      if (way < 2) begin
        lru[slice][set][0] = 1;
        lru[slice][set][1] = (way == 0);
      end else begin
        lru[slice][set][0] = 0;
        lru[slice][set][2] = (way == 2);
      end
    endfunction

    function int way_of(input logic [63:0] signature);
      int slice = slice_of(signature);
      int set = set_of(signature);
      for (int w = 0; w < WAYS; w++)
        if (tag_valid[slice][set][w] && tag_signature[slice][set][w][63:10] == signature[63:10])
          return w;
      return -1;
    endfunction

    function bit resident(input logic [63:0] signature);
      return way_of(signature) >= 0;
    endfunction

    // A set that has taken more than four signatures may have evicted any of them, because the
    // order of lookups and install writes inside the slice is not seen from the ports.
    function bit may_evict(input logic [63:0] signature);
      return distinct_installs[slice_of(signature)][set_of(signature)] > WAYS;
    endfunction

    function int first_install(input flow_record flow);
      foreach (flow.installs[k])
        if (flow.installs[k].generation == generation)
          return k;
      return -1;
    endfunction

    function flow_record flow_of(input logic [63:0] signature);
      if (!flows.exists(signature)) begin
        flows[signature] = new();
        flows[signature].signature = signature;
      end
      return flows[signature];
    endfunction

    // LOOKUP ACCEPTED
    function void lookup(input longint cycle, input logic [319:0] key, input int unsigned handle,
                         input logic [13:0] length, input bit dropped);
      packet_t packet;
      flow_record flow;
      int c;
      int way;
      if (packets.exists(handle) && !packets[handle].gone)
        error(cycle, $sformatf("bench reused live handle %06h", handle));
      packet.arrival = next_arrival++;
      packet.signature = signature_of(key);
      packet.class_index = class_of(key);
      packet.length = length;
      packet.accepted = cycle;
      packet.generation = generation;
      packet.drop_deadline = 0;
      packet.gone = 0;
      packets[handle] = packet;
      live_packets++;
      flow = flow_of(packet.signature);
      flow.live_handles.push_back(handle);

      // accepted while the core is in reset: the block drops it
      if (dropped) begin
        packets[handle].drop_deadline = cycle;
        dropping.push_back(handle);
        return;
      end

      c = int'(packet.class_index);
      packet_count[c] = packet_count[c] + 64'd1;
      byte_count[c] = byte_count[c] + 64'(length);
      packet_history[c].push_back('{cycle, cycle, packet_count[c]});
      byte_history[c].push_back('{cycle, cycle, byte_count[c]});

      way = way_of(packet.signature);
      if (way >= 0)
        touch_way(slice_of(packet.signature), set_of(packet.signature), way);
    endfunction

    // INSTALL ACCEPTED
    function void install(input longint cycle, input logic [63:0] signature, input logic [31:0] verdict);
      flow_record flow = flow_of(signature);
      int slice = slice_of(signature);
      int set = set_of(signature);
      int way = way_of(signature);
      flow.installs.push_back('{cycle, verdict, generation});
      if (flow.epochs.size() > 0 && flow.epochs[$].install < 0 && flow.epochs[$].generation == generation) begin
        flow.epochs[$].install = flow.installs.size() - 1;
        waiting[slice]--;
      end

      if (way < 0) begin
        way = victim_way(slice, set);
        tag_valid[slice][set][way] = 1;
        tag_signature[slice][set][way] = signature;
      end
      touch_way(slice, set, way);
      if (!installed_here[slice][set].exists(signature)) begin
        installed_here[slice][set][signature] = 1;
        distinct_installs[slice][set]++;
      end
    endfunction

    // FORWARD OUTPUT
    // The verdict must come from an install of the packet's generation that was accepted before
    // the packet left, no older than the install that drained its entry, no older than an
    // install settled before its lookup, and no older than the flow's previous forward verdict.
    function void forward(input longint cycle, input int unsigned handle, input logic [31:0] verdict);
      flow_record flow;
      packet_t packet;
      int lowest = 0;
      int chosen = -1;
      string allowed = "";
      if (!packets.exists(handle)) begin
        error(cycle, $sformatf("fwd handle %06h was never accepted", handle));
        return;
      end
      packet = packets[handle];
      if (packet.gone) begin
        error(cycle, $sformatf("fwd handle %06h left before or was dropped", handle));
        return;
      end
      if (packet.drop_deadline != 0 && cycle > packet.drop_deadline) begin
        error(cycle, $sformatf("fwd handle %06h was dropped by a core reset or MBIST and still left", handle));
        return;
      end
      flow = flows[packet.signature];

      if (packet.arrival <= flow.last_forward_arrival)
        error(cycle, $sformatf("fwd handle %06h passed an older packet of flow %016h", handle, flow.signature));
      flow.last_forward_arrival = packet.arrival;

      while (lowest < flow.installs.size() && flow.installs[lowest].generation != packet.generation)
        lowest++;
      if (flow.last_forward_install >= lowest)
        lowest = flow.last_forward_install;
      for (int e = flow.epochs.size() - 1; e >= 0; e--) begin
        if (flow.epochs[e].start < packet.accepted && flow.epochs[e].generation == packet.generation) begin
          if (flow.epochs[e].install < 0) begin
            error(cycle, $sformatf("fwd handle %06h of flow %016h left before any install", handle, flow.signature));
            leave(handle);
            return;
          end
          if (flow.epochs[e].install > lowest)
            lowest = flow.epochs[e].install;
          break;
        end
      end
      for (int k = lowest; k < flow.installs.size(); k++)
        if (flow.installs[k].generation == packet.generation && flow.installs[k].at + INSTALL_SETTLE <= packet.accepted)
          lowest = k;

      for (int k = lowest; k < flow.installs.size(); k++) begin
        if (flow.installs[k].generation != packet.generation || flow.installs[k].at >= cycle)
          continue;
        allowed = {allowed, $sformatf(" %08h", flow.installs[k].verdict)};
        if (verdict == flow.installs[k].verdict) begin
          chosen = k;
          break;
        end
      end

      if (chosen < 0)
        error(cycle, $sformatf("fwd handle %06h flow %016h accepted at %0d verdict %08h, allowed:%s", handle,
                               flow.signature, packet.accepted, verdict,
                               allowed == "" ? " none (no install yet)" : allowed));
      else
        flow.last_forward_install = chosen;
      leave(handle);
    endfunction

    // INSPECTION OUTPUT
    function void inspect(input longint cycle, input int unsigned handle, input logic [63:0] signature,
                          input logic [63:0] context_word, input longint rise);
      flow_record flow;
      packet_t packet;
      int slice;
      if (!packets.exists(handle)) begin
        error(cycle, $sformatf("insp handle %06h was never accepted", handle));
        return;
      end
      packet = packets[handle];
      if (packet.gone) begin
        error(cycle, $sformatf("insp handle %06h left before or was dropped", handle));
        return;
      end
      if (packet.drop_deadline != 0 && cycle > packet.drop_deadline) begin
        error(cycle, $sformatf("insp handle %06h was dropped by a core reset or MBIST and still left", handle));
        return;
      end
      if (signature != packet.signature)
        error(cycle, $sformatf("insp handle %06h signature %016h, expected %016h", handle, signature,
                               packet.signature));
      flow = flows[packet.signature];
      slice = slice_of(packet.signature);
      if (!value_in_window(context_history[packet.class_index], rise - 2, rise, 0, context_word))
        error(cycle, $sformatf("insp handle %06h context %016h is not class %0d's context", handle,
                               context_word, packet.class_index));

      if (packet.drop_deadline == 0) begin
        // a second request while the entry lives
        if (flow.epochs.size() > 0 && flow.epochs[$].install < 0 && flow.epochs[$].start < packet.accepted &&
            flow.epochs[$].generation == generation)
          error(cycle, $sformatf("insp handle %06h: second inspection request for flow %016h while its entry waits",
                                 handle, flow.signature));
        else if (first_install(flow) >= 0 && !may_evict(packet.signature) &&
                 flow.installs[first_install(flow)].at + INSTALL_SETTLE <= packet.accepted)
          error(cycle, $sformatf("insp handle %06h: flow %016h is cached with %08h and was sent to inspection",
                                 handle, flow.signature, flow.installs[$].verdict));

        // with no install since the clear, the packet sent must be the oldest of its flow inside
        if (first_install(flow) < 0) begin
          foreach (flow.live_handles[i]) begin
            int unsigned other = flow.live_handles[i];
            if (other == handle)
              break;
            if (packets[other].drop_deadline == 0) begin
              error(cycle, $sformatf("insp handle %06h passed the older packet %06h of flow %016h", handle, other,
                                     flow.signature));
              break;
            end
          end
        end

        flow.epochs.push_back('{packet.accepted, -1, generation});
        // an install that raced the lookup can drain the new entry
        for (int k = 0; k < flow.installs.size(); k++)
          if (flow.installs[k].at + INSTALL_SETTLE > packet.accepted && flow.installs[k].generation == generation) begin
            flow.epochs[$].install = k;
            break;
          end
        if (flow.epochs[$].install < 0)
          waiting[slice]++;
        if (waiting[slice] > PENDING_ENTRIES)
          error(cycle, $sformatf("slice %0d has %0d flows waiting for an install, more than its %0d pending entries",
                                 slice, waiting[slice], PENDING_ENTRIES));
      end

      leave(handle);
    endfunction

    // VALUE WINDOWS
    // A value is legal for an access that samples somewhere between first and last when it
    // held at some point of that window.
    function bit value_in_window(ref history_t history[$], input longint first, input longint last,
                                 input int slack, input logic [63:0] value);
      logic [63:0] found[$];
      candidates_in_window(history, first, last, slack, found);
      foreach (found[i])
        if (found[i] == value)
          return 1;
      return 0;
    endfunction

    function void candidates_in_window(ref history_t history[$], input longint first, input longint last,
                                       input int slack, ref logic [63:0] found[$]);
      found.delete();
      for (int i = history.size() - 1; i >= 0; i--) begin
        longint valid_until = (i == history.size() - 1) ? last + slack : history[i + 1].settled + slack;
        if (history[i].at - slack > last)
          continue;
        if (valid_until < first)
          break;
        found.push_back(history[i].value);
      end
    endfunction

    // REGISTER ACCESS
    // Judges one AHB access whose core-side action lies between first and last (clk cycles).
    // core_blocked says the counters and context must answer ERROR, core_uncertain that either
    // answer is legal because initialization may just have ended.
    function void register_access(input longint first, input longint last, input bit write,
                                  input logic [11:0] address, input logic [2:0] size, input logic [31:0] wdata,
                                  input bit error_seen, input logic [31:0] rdata, input bit core_in_reset,
                                  input bit core_blocked, input bit core_uncertain);
      int table_index;
      int c;
      bit high;
      logic [63:0] found[$];
      string where = $sformatf("AHB %s %03h", write ? "write" : "read", address);

      table_index = int'(address[11:10]) - 1;
      c = int'(address[9:3]);
      high = address[2];

      if (size != 3'd2 || address[1:0] != 2'b00) begin
        if (!error_seen)
          error(last, $sformatf("%s with hsize %0d got OKAY, expected ERROR", where, size));
        return;
      end

      // near a reset edge either answer is legal, and an OKAY value is not judged
      if (core_uncertain) begin
        if (!error_seen && !write && address == ADDR_ID && rdata != ID_VALUE)
          error(last, $sformatf("%s read %08h, expected %08h", where, rdata, ID_VALUE));
        if (!error_seen && address >= 12'h400 && !write && !high)
          sample_unknown = 1;
        return;
      end

      if (core_in_reset) begin
        if (!error_seen)
          error(last, $sformatf("%s during core reset got OKAY, expected ERROR", where));
        return;
      end

      if (address < 12'h400) begin
        if (error_seen) begin
          error(last, $sformatf("%s got ERROR", where));
          return;
        end
        if (!write) begin
          case (address)
            ADDR_ID:
              if (rdata != ID_VALUE)
                error(last, $sformatf("%s read %08h, expected %08h", where, rdata, ID_VALUE));
            ADDR_STATUS, ADDR_MBIST_FAIL: ;
            default:
              if (rdata != 32'd0)
                error(last, $sformatf("%s read %08h from an unused offset, expected 0", where, rdata));
          endcase
        end
        return;
      end

      if (core_blocked) begin
        if (!error_seen)
          error(last, $sformatf("%s during reset, initialization or MBIST got OKAY, expected ERROR", where));
        return;
      end
      if (error_seen) begin
        error(last, $sformatf("%s got ERROR", where));
        return;
      end

      if (write) begin
        if (!high) begin
          hold_low = wdata;
        end else begin
          logic [63:0] value = {wdata, hold_low};
          case (table_index)
            0: begin
              packet_count[c] = value;
              packet_history[c].push_back('{first, last, value});
            end
            1: begin
              byte_count[c] = value;
              byte_history[c].push_back('{first, last, value});
            end
            default: begin
              context_history[c].push_back('{first, last, value});
            end
          endcase
        end
        return;
      end

      if (!high) begin
        case (table_index)
          0: candidates_in_window(packet_history[c], first, last, COUNTER_SLACK, found);
          1: candidates_in_window(byte_history[c], first, last, COUNTER_SLACK, found);
          default: candidates_in_window(context_history[c], first, last, COUNTER_SLACK, found);
        endcase
        sample_unknown = 0;
        sample_candidates.delete();
        foreach (found[i])
          if (found[i][31:0] == rdata)
            sample_candidates.push_back(found[i]);
        if (sample_candidates.size() == 0) begin
          string seen = "";
          foreach (found[i])
            if (i < 4)
              seen = {seen, $sformatf(" %016h", found[i])};
          error(last, $sformatf("%s (class %0d low) read %08h, expected the low word of one of:%s", where, c,
                                rdata, seen));
          sample_candidates.push_back({32'd0, rdata});
        end
      end else begin
        logic [63:0] kept[$];
        if (sample_unknown)
          return;
        foreach (sample_candidates[i])
          if (sample_candidates[i][63:32] == rdata)
            kept.push_back(sample_candidates[i]);
        if (kept.size() == 0) begin
          error(last, $sformatf("%s (class %0d high) read %08h, expected %08h from the sample of the low read",
                                where, c, rdata, sample_candidates[0][63:32]));
          kept.push_back({rdata, sample_candidates[0][31:0]});
        end
        sample_candidates = kept;
      end
    endfunction

    // Exact values for reads with traffic stopped.
    function logic [63:0] counter_value(input bit bytes, input int c);
      return bytes ? byte_count[c] : packet_count[c];
    endfunction

    function void report_live(input int limit);
      int shown = 0;
      foreach (flows[signature])
        foreach (flows[signature].live_handles[i]) begin
          int unsigned handle = flows[signature].live_handles[i];
          if (shown < limit)
            $display("  live handle %06h flow %016h slice %0d accepted at cycle %0d%s", handle, signature,
                     slice_of(signature), packets[handle].accepted,
                     packets[handle].drop_deadline != 0 ? " (dropped)" : "");
          shown++;
        end
    endfunction

  endclass

endpackage
