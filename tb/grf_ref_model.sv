package grf_ref_model_pkg;

  localparam int EUS = 4;
  localparam int THREADS = 4;
  localparam int REGISTERS = 512;
  localparam int BANKS = 8;
  localparam int ISSUE_QUEUE_DEPTH = 2;
  localparam int WRITE_BUFFER_DEPTH = 4;
  localparam int DRAIN_WAIT = 8;
  localparam int TAG_QUEUE_DEPTH = 4;
  localparam int RETURN_CREDITS = 6;
  localparam int STAGING_DEPTH = 64;
  localparam int GRANT_TO_OPERAND = 4;
  localparam int EU_TAGS = grf_pkg::EU_TAGS;
  localparam int TAG_BITS = grf_pkg::TAG_BITS;
  localparam int LOCAL_TAG_BITS = TAG_BITS - 2;
  localparam int TAG_CODES = 1 << TAG_BITS;
  localparam int NEVER = 32'h7fff_ffff;

  // sustained workload
  localparam int WORKLOAD_WRITEBACK_DELAY = 8;
  localparam int WORKLOAD_SEND_ONE_IN = 8;
  localparam int WORKLOAD_RETURN_DELAY_MIN = 10;
  localparam int WORKLOAD_RETURN_DELAY_MAX = 40;

  // return path of the throughput model, in cycles
  localparam int MODEL_PORT_TO_STAGING = 2;
  localparam int MODEL_STAGING_TO_BUFFER = 2;
  localparam int MODEL_CREDIT_RETURN = 2;
  localparam int MODEL_TAG_REFILL = 2;
  localparam int MODEL_GRANT_REPORT = 2;

  // cycles from a return's acceptance at the port to the earliest grant of a reader, and to the
  // point after which the interface specification no longer lets it delay a request
  localparam int RETURN_CLEAR_MIN = 6;
  localparam int RETURN_SETTLE = 64;

  // status lags the ports by up to this many cycles, and a staged return has surely reached its bank
  // and given its credit back this long after its acceptance while the return port is lightly used
  localparam int STATUS_LAG = 16;
  localparam int STATUS_SETTLE = 128;

  typedef logic [grf_pkg::DATA_BITS-1:0] data_t;

  typedef struct {
    int serial;
    bit [1:0] thread;
    bit [7:0] src0;
    bit [7:0] src1;
    bit [7:0] dst;
    bit src0_en;
    bit src1_en;
    bit dst_en;
    bit send;
    int queue;
    int index0;
    int index1;
    int index_dst;
    int accept_cycle;
    int grant_cycle;
    int tag;
    bit otherwise_empty;
  } request_t;

  int error_count;
  int error_print_limit = 20;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("BENCH ERROR %s", message);
    end
  endfunction

  function automatic int physical_index(bit mode_large, bit [1:0] thread, bit [7:0] number);
    if (mode_large) begin
      return int'({thread[0], number});
    end
    return int'({thread, number[6:0]});
  endfunction

  function automatic int bank_of(int index);
    return index % BANKS;
  endfunction

  function automatic int channel_of(int bank);
    return bank / 4;
  endfunction

  function automatic data_t random_data();
    data_t value;
    for (int i = 0; i < grf_pkg::DATA_BITS / 32; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  function automatic void map_request(ref request_t request, input bit mode_large);
    request.index0 = physical_index(mode_large, request.thread, request.src0);
    request.index1 = physical_index(mode_large, request.thread, request.src1);
    request.index_dst = physical_index(mode_large, request.thread, request.dst);
    request.queue = mode_large ? int'(request.thread[0]) : int'(request.thread);
  endfunction

  // banks read in cycle 2, and the bank of a late read in cycle 3 (-1 for none)
  function automatic void read_banks(request_t request, output bit [BANKS-1:0] first, output int late);
    first = '0;
    late = -1;
    if (request.src0_en) begin
      first[bank_of(request.index0)] = 1'b1;
    end
    if (request.src1_en) begin
      if (request.src0_en && request.index1 != request.index0
          && bank_of(request.index1) == bank_of(request.index0)) begin
        late = bank_of(request.index1);
      end else begin
        first[bank_of(request.index1)] = 1'b1;
      end
    end
  endfunction

  function automatic bit late_read_conflict(request_t request, int late);
    int channel;
    if (late < 0) begin
      return 1'b0;
    end
    if (request.src0_en && bank_of(request.index0) == late) begin
      return 1'b1;
    end
    if (request.src1_en && bank_of(request.index1) == late) begin
      return 1'b1;
    end
    channel = channel_of(late);
    if (request.src0_en && request.src1_en && channel_of(bank_of(request.index0)) == channel
        && channel_of(bank_of(request.index1)) == channel) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // both sources in one bank with different indices, so src1 is read a cycle after src0
  function automatic bit makes_late_read(request_t request);
    bit [BANKS-1:0] first;
    int late;
    read_banks(request, first, late);
    return late >= 0;
  endfunction

  // tags are {eu, local index}, so local codes at or above EU_TAGS exist when EU_TAGS is no power of two
  function automatic int tag_of(int eu, int local_index);
    return (eu << LOCAL_TAG_BITS) | local_index;
  endfunction

  function automatic int tag_eu(int tag);
    return tag >> LOCAL_TAG_BITS;
  endfunction

  function automatic int tag_local(int tag);
    return tag & ((1 << LOCAL_TAG_BITS) - 1);
  endfunction

  // a send with dst_en low is a store, which takes no tag, marks nothing pending and gets no return
  function automatic bit is_load(request_t request);
    return request.send && request.dst_en;
  endfunction

  function automatic int source_reads(request_t request);
    return int'(request.src0_en) + int'(request.src1_en);
  endfunction

  // architectural contents of one EU, by physical index
  class grf_register_model;
    typedef struct {
      int cycle;
      int index;
      data_t previous;
      bit previous_known;
    } write_record_t;

    data_t value[REGISTERS];
    bit known[REGISTERS];
    int last_write[REGISTERS];
    write_record_t history[$];

    function new();
      foreach (known[i]) begin
        known[i] = 1'b0;
        last_write[i] = -NEVER;
      end
    endfunction

    function void write(int index, data_t data, int cycle);
      history.push_back('{cycle, index, value[index], known[index]});
      if (history.size() > 256) begin
        void'(history.pop_front());
      end
      value[index] = data;
      known[index] = 1'b1;
      last_write[index] = cycle;
    endfunction

    // value with every write up to and including the given cycle
    function bit read_at(int index, int cycle, output data_t data);
      bit is_known;
      data = value[index];
      is_known = known[index];
      for (int i = history.size() - 1; i >= 0; i--) begin
        if (history[i].cycle <= cycle) begin
          break;
        end
        if (history[i].index == index) begin
          data = history[i].previous;
          is_known = history[i].previous_known;
        end
      end
      return is_known;
    endfunction

    // a core reset loses writes still buffered, so recent targets become unknown
    function void forget_since(int cycle);
      foreach (known[i]) begin
        if (last_write[i] >= cycle) begin
          known[i] = 1'b0;
        end
      end
      history.delete();
    endfunction

    function void forget(int index);
      known[index] = 1'b0;
    endfunction
  endclass

  // request stream of the sustained workload for one EU
  class grf_workload;
    int next_thread;
    int serial;
    int threads;
    int registers;

    function new(bit mode_large = 1'b0);
      next_thread = 0;
      serial = 0;
      threads = mode_large ? 2 : 4;
      registers = mode_large ? 256 : 128;
    endfunction

    // a request of the next thread in turn whose ready bit is high, or none when every bit is low
    function bit next(bit [3:0] ready, output request_t request);
      int thread;
      request = '{default: 0};
      thread = -1;
      for (int i = 0; i < threads; i++) begin
        if (thread < 0 && ready[(next_thread + i) % threads]) begin
          thread = (next_thread + i) % threads;
        end
      end
      if (thread < 0) begin
        return 1'b0;
      end
      next_thread = (thread + 1) % threads;
      request.serial = serial++;
      request.thread = 2'(thread);
      request.src0 = 8'($urandom_range(0, registers - 1));
      request.src1 = 8'($urandom_range(0, registers - 1));
      request.dst = 8'($urandom_range(0, registers - 1));
      request.src0_en = 1'b1;
      request.src1_en = 1'b1;
      request.dst_en = 1'b1;
      request.send = ($urandom_range(0, WORKLOAD_SEND_ONE_IN - 1) == 0);
      request.grant_cycle = -1;
      return 1'b1;
    endfunction
  endclass

  // one partition by the specification's rules, deciding its own grants
  class grf_partition_model;
    typedef struct {
      int id;
      int index;
      int enter;
    } buffer_entry_t;

    // requests of each thread in acceptance order; the first one sits in the arrival register or at the
    // head of the thread's queue and is the thread's candidate
    request_t waiting[THREADS][$];
    bit pending[REGISTERS];
    int clear_at[REGISTERS];
    int cleared_from[REGISTERS];
    int failed_serial[THREADS];
    int late_bank;
    int late_bank_next;
    bit drain_now;
    buffer_entry_t write_buffer[$];
    buffer_entry_t write_arrivals[$];
    buffer_entry_t return_buffer[$];
    int entry_serial;
    int write_chosen;
    int return_chosen;
    int write_next;
    int return_next;
    int tags;
    int grants;
    int grants_past_older;
    int grants_past_reserved;
    int drains;
    int return_priority_writes;
    int stall_pending;
    int stall_late_read;
    int stall_tag;
    int stall_empty;
    int stall_bank;
    int late_wait_holds;

    function new();
      foreach (pending[i]) begin
        pending[i] = 1'b0;
        clear_at[i] = NEVER;
        cleared_from[i] = -1;
      end
      foreach (failed_serial[i]) begin
        failed_serial[i] = -1;
      end
      late_bank = -1;
      late_bank_next = -1;
      drain_now = 1'b0;
      entry_serial = 0;
      write_chosen = -1;
      return_chosen = -1;
      write_next = -1;
      return_next = -1;
      tags = 0;
      clear_counts();
    endfunction

    function void clear_counts();
      grants = 0;
      grants_past_older = 0;
      grants_past_reserved = 0;
      drains = 0;
      return_priority_writes = 0;
      stall_pending = 0;
      stall_late_read = 0;
      stall_tag = 0;
      stall_empty = 0;
      stall_bank = 0;
      late_wait_holds = 0;
    endfunction

    // ready bit of one queue, as registered for this cycle
    function bit issue_ready(int queue);
      return waiting[queue].size() < ISSUE_QUEUE_DEPTH;
    endfunction

    // the entry written in this cycle frees its slot at the edge that ends it
    function bit writeback_ready();
      return write_buffer.size() + write_arrivals.size() - int'(write_chosen >= 0) < WRITE_BUFFER_DEPTH;
    endfunction

    function bit busy(int index, int cycle);
      if (pending[index] && clear_at[index] <= cycle) begin
        pending[index] = 1'b0;
        clear_at[index] = NEVER;
      end
      return pending[index];
    endfunction

    // condition 1
    function bit registers_clear(request_t request, int cycle);
      if (request.src0_en && busy(request.index0, cycle)) begin
        return 1'b0;
      end
      if (request.src1_en && busy(request.index1, cycle)) begin
        return 1'b0;
      end
      if (request.dst_en && busy(request.index_dst, cycle)) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // condition 2
    function bit tag_ready(request_t request);
      return !is_load(request) || tags > 0;
    endfunction

    // conditions 1, 2, 4 and 5
    function bit eligible(request_t request, int cycle);
      return registers_clear(request, cycle) && tag_ready(request) && !late_read_conflict(request, late_bank);
    endfunction

    // a writeback or return cleared one of the request's enabled registers at the edge that ended the last cycle
    function bit cleared_now(request_t request, int cycle);
      return (request.src0_en && cleared_from[request.index0] == cycle)
          || (request.src1_en && cleared_from[request.index1] == cycle)
          || (request.dst_en && cleared_from[request.index_dst] == cycle);
    endfunction

    function bit drain_due(int cycle);
      if (write_buffer.size() >= WRITE_BUFFER_DEPTH && write_chosen < 0) begin
        return 1'b1;
      end
      foreach (write_buffer[i]) begin
        if (write_buffer[i].id != write_chosen) begin
          if (cycle - write_buffer[i].enter >= DRAIN_WAIT) begin
            return 1'b1;
          end
          break;
        end
      end
      foreach (return_buffer[i]) begin
        if (return_buffer[i].id != return_chosen) begin
          if (cycle - return_buffer[i].enter >= DRAIN_WAIT) begin
            return 1'b1;
          end
          break;
        end
      end
      return 1'b0;
    endfunction

    // check stage: the reserved candidate goes when conditions 1, 4 and 5 hold, and otherwise the oldest
    // candidate that meets all six. while the oldest queue head that meets conditions 1 to 3 fails 4 or 5,
    // no younger late read or load goes.
    function bit check(int cycle, output request_t granted);
      bit [BANKS-1:0] first;
      bit [BANKS-1:0] kept;
      bit [BANKS-1:0] written;
      int late;
      int order[$];
      bit held[$];
      int reserved;
      int chosen;
      bit bank_only;
      int waiting_head;
      bit late_wait;
      bit [THREADS-1:0] late_wait_held;

      foreach (write_arrivals[i]) begin
        write_buffer.push_back(write_arrivals[i]);
      end
      write_arrivals.delete();
      drain_now = drain_due(cycle);
      drains += int'(drain_now);
      late_bank_next = -1;
      granted = '{default: 0};

      // candidates by age, which is the acceptance cycle
      order.delete();
      for (int queue = 0; queue < THREADS; queue++) begin
        if (waiting[queue].size() > 0) begin
          int position;
          position = order.size();
          foreach (order[k]) begin
            if (position == order.size()
                && waiting[queue][0].accept_cycle < waiting[order[k]][0].accept_cycle) begin
              position = k;
            end
          end
          order.insert(position, queue);
        end
      end

      // marks from the last cycle, then condition 1 of this one for the next
      held.delete();
      foreach (order[k]) begin
        held.push_back(failed_serial[order[k]] == waiting[order[k]][0].serial
                       && !cleared_now(waiting[order[k]][0], cycle));
      end
      foreach (failed_serial[queue]) begin
        failed_serial[queue] = -1;
      end
      foreach (order[k]) begin
        if (!registers_clear(waiting[order[k]][0], cycle)) begin
          failed_serial[order[k]] = waiting[order[k]][0].serial;
        end
      end

      // reserved candidate, and the writes of the next cycle clear of its banks and of the late read
      reserved = -1;
      if (!drain_now) begin
        foreach (order[k]) begin
          if (reserved < 0 && !held[k] && tag_ready(waiting[order[k]][0])) begin
            reserved = k;
          end
        end
      end
      kept = '0;
      if (late_bank >= 0) begin
        kept[late_bank] = 1'b1;
      end
      if (reserved >= 0) begin
        read_banks(waiting[order[reserved]][0], first, late);
        kept |= first;
      end
      written = choose_writes(kept);

      if (order.size() == 0) begin
        stall_empty++;
        return 1'b0;
      end
      if (drain_now) begin
        return 1'b0;
      end

      // late wait, where the arrival register is never the waiting head
      waiting_head = -1;
      foreach (order[k]) begin
        if (waiting_head < 0 && waiting[order[k]][0].accept_cycle < cycle - 1
            && registers_clear(waiting[order[k]][0], cycle) && tag_ready(waiting[order[k]][0])) begin
          waiting_head = k;
        end
      end
      late_wait = waiting_head >= 0 && late_read_conflict(waiting[order[waiting_head]][0], late_bank);
      late_wait_held = '0;
      foreach (order[k]) begin
        late_wait_held[k] = late_wait && k > waiting_head
                         && (makes_late_read(waiting[order[k]][0]) || is_load(waiting[order[k]][0]));
      end
      foreach (order[k]) begin
        if (late_wait_held[k] && eligible(waiting[order[k]][0], cycle)) begin
          late_wait_holds++;
          break;
        end
      end

      chosen = -1;
      bank_only = 1'b0;
      if (reserved >= 0 && !late_wait_held[reserved] && eligible(waiting[order[reserved]][0], cycle)) begin
        chosen = reserved;
      end else begin
        foreach (order[k]) begin
          if (chosen < 0 && k != reserved && !late_wait_held[k] && eligible(waiting[order[k]][0], cycle)) begin
            read_banks(waiting[order[k]][0], first, late);
            if ((first & written) == '0) begin
              chosen = k;
            end else begin
              bank_only = 1'b1;
            end
          end
        end
      end
      if (chosen < 0) begin
        if (bank_only) begin
          stall_bank++;
        end else if (!tag_ready(waiting[order[0]][0])) begin
          stall_tag++;
        end else if (late_read_conflict(waiting[order[0]][0], late_bank)) begin
          stall_late_read++;
        end else begin
          stall_pending++;
        end
        return 1'b0;
      end
      if (chosen != 0) begin
        grants_past_older++;
      end
      if (chosen != reserved) begin
        grants_past_reserved++;
      end

      granted = waiting[order[chosen]].pop_front();
      granted.grant_cycle = cycle;
      grants++;
      if (is_load(granted)) begin
        tags--;
      end
      if (granted.dst_en) begin
        pending[granted.index_dst] = 1'b1;
        clear_at[granted.index_dst] = NEVER;
      end
      read_banks(granted, first, late);
      late_bank_next = late;
      return 1'b1;
    endfunction

    function int position_of(buffer_entry_t entries[$], int id);
      foreach (entries[i]) begin
        if (entries[i].id == id) begin
          return i;
        end
      end
      return -1;
    endfunction

    // the entry and the return written in this cycle are no longer candidates for the next
    function int oldest_free_write(bit [BANKS-1:0] busy_banks);
      foreach (write_buffer[i]) begin
        if (write_buffer[i].id != write_chosen && !busy_banks[bank_of(write_buffer[i].index)]) begin
          return i;
        end
      end
      return -1;
    endfunction

    function bit return_blocked(int position, bit priority_cycle);
      foreach (write_buffer[i]) begin
        if (write_buffer[i].id != write_chosen && write_buffer[i].index == return_buffer[position].index) begin
          if (!priority_cycle || write_buffer[i].enter <= return_buffer[position].enter) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    function int oldest_free_return(bit [BANKS-1:0] busy_banks, bit priority_cycle);
      foreach (return_buffer[i]) begin
        if (return_buffer[i].id != return_chosen && !busy_banks[bank_of(return_buffer[i].index)]
            && !return_blocked(i, priority_cycle)) begin
          return i;
        end
      end
      return -1;
    endfunction

    // write arbiter: the next cycle's writes, from the entries held now and clear of the kept banks; after a
    // drain cycle a waiting return goes first. returns the banks chosen.
    function bit [BANKS-1:0] choose_writes(bit [BANKS-1:0] kept);
      bit [BANKS-1:0] busy_banks;
      bit [BANKS-1:0] written;
      int write_position;
      int return_position;

      busy_banks = kept;
      written = '0;
      write_next = -1;
      return_next = -1;
      if (drain_now) begin
        return_position = oldest_free_return(busy_banks, 1'b1);
        if (return_position >= 0) begin
          busy_banks[bank_of(return_buffer[return_position].index)] = 1'b1;
          written[bank_of(return_buffer[return_position].index)] = 1'b1;
          return_next = return_buffer[return_position].id;
          return_priority_writes++;
        end
        write_position = oldest_free_write(busy_banks);
        if (write_position >= 0) begin
          written[bank_of(write_buffer[write_position].index)] = 1'b1;
          write_next = write_buffer[write_position].id;
        end
      end else begin
        write_position = oldest_free_write(busy_banks);
        if (write_position >= 0) begin
          busy_banks[bank_of(write_buffer[write_position].index)] = 1'b1;
          written[bank_of(write_buffer[write_position].index)] = 1'b1;
          write_next = write_buffer[write_position].id;
        end
        return_position = oldest_free_return(busy_banks, 1'b0);
        if (return_position >= 0) begin
          written[bank_of(return_buffer[return_position].index)] = 1'b1;
          return_next = return_buffer[return_position].id;
        end
      end
      return written;
    endfunction

    // bank writes chosen in the last cycle are made in this one; true when a return was written
    function bit write_banks(int cycle);
      int return_position;
      bit credit;

      credit = 1'b0;
      if (write_chosen >= 0) begin
        write_buffer.delete(position_of(write_buffer, write_chosen));
      end
      if (return_chosen >= 0) begin
        return_position = position_of(return_buffer, return_chosen);
        pending[return_buffer[return_position].index] = 1'b0;
        clear_at[return_buffer[return_position].index] = NEVER;
        cleared_from[return_buffer[return_position].index] = cycle + 1;
        return_buffer.delete(return_position);
        credit = 1'b1;
      end
      write_chosen = write_next;
      return_chosen = return_next;
      late_bank = late_bank_next;
      return credit;
    endfunction

    function void accept(request_t request);
      waiting[request.queue].push_back(request);
    endfunction

    // writeback accepted at the end of this cycle
    function void writeback(int index, int cycle);
      write_arrivals.push_back('{entry_serial++, index, cycle + 1});
      cleared_from[index] = cycle + 2;
      if (pending[index]) begin
        clear_at[index] = cycle + 2;
      end
    endfunction

    // return loaded into the return buffer at the start of this cycle
    function void return_arrival(int index, int cycle);
      return_buffer.push_back('{entry_serial++, index, cycle});
    endfunction
  endclass

  // four partitions, the top's return path and the workload's EUs and fabric
  class grf_cluster_model;
    typedef struct {
      int cycle;
      int eu;
      int index;
      bit dst_en;
      int tag;
    } return_event_t;

    typedef struct {
      int due;
      int index;
    } writeback_event_t;

    grf_partition_model partition[EUS];
    grf_workload workload[EUS];
    writeback_event_t writebacks[EUS][$];
    return_event_t fabric[$];
    return_event_t staging[$];
    return_event_t bus[$];
    int credit_events[EUS][$];
    int tag_events[EUS][$];
    int grant_events[EUS][$];
    int credits[EUS];
    int tag_count[EUS];
    int free_tags[EUS];
    int operand_events[EUS][$];
    request_t operand_requests[EUS][$];
    longint reads[EUS];
    longint grants[EUS];
    longint latency_sum;
    longint latency_count;
    int latency_max;
    int cycle;
    int measure_from;

    function new();
      for (int eu = 0; eu < EUS; eu++) begin
        partition[eu] = new();
        workload[eu] = new(1'b0);
        credits[eu] = RETURN_CREDITS;
        tag_count[eu] = 0;
        free_tags[eu] = EU_TAGS;
        reads[eu] = 0;
        grants[eu] = 0;
      end
      latency_sum = 0;
      latency_count = 0;
      latency_max = 0;
      cycle = 0;
      measure_from = 0;
    endfunction

    function void step();
      request_t granted;
      bit credit;
      int chosen;

      if (cycle == measure_from) begin
        for (int eu = 0; eu < EUS; eu++) begin
          partition[eu].clear_counts();
        end
      end

      // spine arrivals
      for (int eu = 0; eu < EUS; eu++) begin
        while (tag_events[eu].size() > 0 && tag_events[eu][0] <= cycle) begin
          void'(tag_events[eu].pop_front());
          partition[eu].tags++;
        end
        while (credit_events[eu].size() > 0 && credit_events[eu][0] <= cycle) begin
          void'(credit_events[eu].pop_front());
          credits[eu]++;
        end
        while (grant_events[eu].size() > 0 && grant_events[eu][0] <= cycle) begin
          void'(grant_events[eu].pop_front());
          tag_count[eu]--;
        end
      end
      for (int i = bus.size() - 1; i >= 0; i--) begin
        if (bus[i].cycle <= cycle) begin
          partition[bus[i].eu].return_arrival(bus[i].index, cycle);
          bus.delete(i);
        end
      end

      // check stage and bank writes
      for (int eu = 0; eu < EUS; eu++) begin
        bit [THREADS-1:0] issue_ready;
        bit writeback_ready;
        request_t offered;
        for (int queue = 0; queue < THREADS; queue++) begin
          issue_ready[queue] = partition[eu].issue_ready(queue);
        end
        writeback_ready = partition[eu].writeback_ready();
        if (partition[eu].check(cycle, granted)) begin
          grant_events[eu].push_back(cycle + MODEL_GRANT_REPORT);
          operand_events[eu].push_back(cycle + GRANT_TO_OPERAND);
          operand_requests[eu].push_back(granted);
          if (cycle >= measure_from) begin
            reads[eu] += source_reads(granted);
            grants[eu]++;
            if (granted.grant_cycle == granted.accept_cycle + 1) begin
              latency_count++;
            end
          end
        end
        credit = partition[eu].write_banks(cycle);
        if (credit) begin
          credit_events[eu].push_back(cycle + MODEL_CREDIT_RETURN);
        end

        // eu issue and writeback ports
        if (workload[eu].next(issue_ready, offered)) begin
          offered.accept_cycle = cycle;
          map_request(offered, 1'b0);
          partition[eu].accept(offered);
        end
        if (writebacks[eu].size() > 0 && writebacks[eu][0].due <= cycle && writeback_ready) begin
          partition[eu].writeback(writebacks[eu][0].index, cycle);
          void'(writebacks[eu].pop_front());
        end

        // operands leave
        while (operand_events[eu].size() > 0 && operand_events[eu][0] <= cycle) begin
          request_t done;
          void'(operand_events[eu].pop_front());
          done = operand_requests[eu].pop_front();
          if (is_load(done)) begin
            fabric.push_back('{cycle + $urandom_range(WORKLOAD_RETURN_DELAY_MIN, WORKLOAD_RETURN_DELAY_MAX),
                               eu, done.index_dst, done.dst_en, 0});
          end else if (done.dst_en && !done.send) begin
            writebacks[eu].push_back('{cycle + WORKLOAD_WRITEBACK_DELAY, done.index_dst});
          end
        end

        // top refills the tag queue
        if (tag_count[eu] < TAG_QUEUE_DEPTH && free_tags[eu] > 0) begin
          tag_count[eu]++;
          free_tags[eu]--;
          tag_events[eu].push_back(cycle + MODEL_TAG_REFILL);
        end
      end

      // staging fifo head goes out when its eu holds a credit
      if (staging.size() > 0 && staging[0].cycle <= cycle && credits[staging[0].eu] > 0) begin
        return_event_t head;
        head = staging.pop_front();
        credits[head.eu]--;
        head.cycle = cycle + MODEL_STAGING_TO_BUFFER;
        bus.push_back(head);
      end

      // return port, oldest due return first
      chosen = -1;
      foreach (fabric[i]) begin
        if (fabric[i].cycle <= cycle && (chosen < 0 || fabric[i].cycle < fabric[chosen].cycle)) begin
          chosen = i;
        end
      end
      if (chosen >= 0 && staging.size() < STAGING_DEPTH) begin
        return_event_t accepted;
        accepted = fabric[chosen];
        fabric.delete(chosen);
        free_tags[accepted.eu]++;
        accepted.cycle = cycle + MODEL_PORT_TO_STAGING;
        staging.push_back(accepted);
      end
      cycle++;
    endfunction

    function real reads_per_eu_cycle();
      longint total;
      total = 0;
      for (int eu = 0; eu < EUS; eu++) begin
        total += reads[eu];
      end
      return real'(total) / real'(EUS) / real'(cycle - measure_from);
    endfunction
  endclass

  // observes one partition at its ports and holds its grants to the check stage rules
  class grf_grant_checker;
    // write-buffer entries that may still be present, a superset of the real ones
    typedef struct {
      int index;
      int enter;
      bit surely_present;
      int free_cycles;
      int older;
    } write_entry_t;


    typedef struct {
      int grant;
      int tag;
      int returned;
    } send_record_t;

    typedef struct {
      bit [THREADS-1:0] issue_ready;
      bit mode_large;
      bit writeback_ready;
      bit check_issue_ready;
      bit check_writeback_ready;
      int writeback_index;
      int return_index;
    } cycle_record_t;

    localparam int RING = 64;

    int eu;
    request_t requests[$];
    cycle_record_t records[RING];
    bit [BANKS-1:0] read_mask[RING];
    bit [BANKS-1:0] candidate_banks[RING];
    bit drain_possible_at[RING];
    bit granted_at[RING];
    int late_bank_at[RING];
    bit [BANKS-1:0] written_at[RING];
    int written_cycle[RING];
    int condition_serial[RING][THREADS];
    int condition_state[RING][THREADS];
    int busy_from[REGISTERS];
    int maybe_from[REGISTERS];
    int free_from[REGISTERS];
    write_entry_t write_buffer[$];
    int write_count_low;
    int return_cycles[$];
    int writeback_cycles[$];
    send_record_t sends[$];
    int processed;
    int start_cycle;
    int held_checks;
    int passed_checks;
    int open_checks;
    int drain_cycles;
    int at_once;
    int at_once_latency_max;
    int open_until;
    int reserved_checks;

    function int slot(int cycle);
      return ((cycle % RING) + RING) % RING;
    endfunction

    function new(int eu_index);
      eu = eu_index;
      held_checks = 0;
      passed_checks = 0;
      open_checks = 0;
      drain_cycles = 0;
      at_once = 0;
      at_once_latency_max = 0;
      open_until = -NEVER;
      reserved_checks = 0;
      restart(0);
    endfunction

    function void restart(int cycle);
      requests.delete();
      foreach (records[i]) begin
        records[i] = '{default: 0};
        records[i].writeback_index = -1;
        records[i].return_index = -1;
        read_mask[i] = '0;
        candidate_banks[i] = '0;
        drain_possible_at[i] = 1'b0;
        granted_at[i] = 1'b0;
        late_bank_at[i] = -1;
        written_at[i] = '0;
        written_cycle[i] = -1;
        foreach (condition_serial[i][queue]) begin
          condition_serial[i][queue] = -1;
          condition_state[i][queue] = 0;
        end
      end
      foreach (busy_from[i]) begin
        busy_from[i] = NEVER;
        maybe_from[i] = NEVER;
        free_from[i] = NEVER;
      end
      write_buffer.delete();
      write_count_low = 0;
      return_cycles.delete();
      writeback_cycles.delete();
      sends.delete();
      processed = cycle;
      start_cycle = cycle;
    endfunction

    // port activity of one cycle, recorded as it is seen
    function void record_cycle(int cycle, bit [THREADS-1:0] issue_ready, bit mode_large, bit writeback_ready,
                               bit check_issue_ready, bit check_writeback_ready);
      cycle_record_t record;
      record = '{default: 0};
      record.writeback_index = -1;
      record.return_index = -1;
      record.issue_ready = issue_ready;
      record.mode_large = mode_large;
      record.writeback_ready = writeback_ready;
      record.check_issue_ready = check_issue_ready;
      record.check_writeback_ready = check_writeback_ready;
      records[slot(cycle)] = record;
    endfunction

    function void record_accept(request_t request);
      requests.push_back(request);
    endfunction

    // bank writes seen on the macro pins, where the bench may look inside the design
    function void record_writes(int cycle, bit [BANKS-1:0] written);
      written_at[slot(cycle)] = written;
      written_cycle[slot(cycle)] = cycle;
    endfunction

    function void record_writeback(int cycle, int index);
      records[slot(cycle)].writeback_index = index;
    endfunction

    function void record_return(int cycle, int index, int tag);
      records[slot(cycle)].return_index = index;
      foreach (sends[i]) begin
        if (sends[i].tag == tag && sends[i].returned == NEVER) begin
          sends[i].returned = cycle;
          break;
        end
      end
    endfunction

    function void record_grant(int serial, int cycle, int tag);
      foreach (requests[i]) begin
        if (requests[i].serial == serial) begin
          requests[i].grant_cycle = cycle;
          if (is_load(requests[i])) begin
            sends.push_back('{cycle, tag, NEVER});
          end
          return;
        end
      end
      report_error($sformatf("eu%0d: grant of unknown request %0d", eu, serial));
    endfunction

    // 0 free, 1 surely pending, 2 undecided
    function int register_state(int index, int cycle);
      if (free_from[index] <= cycle) begin
        return 0;
      end
      if (maybe_from[index] <= cycle) begin
        return 2;
      end
      if (busy_from[index] <= cycle) begin
        return 1;
      end
      return 0;
    endfunction

    function void set_free(int index, int cycle);
      if (busy_from[index] != NEVER && free_from[index] > cycle) begin
        free_from[index] = cycle;
      end
    endfunction

    // after 16 cycles with no writeback or return the interface specification allows no drain
    function bit quiet(int cycle);
      if (writeback_cycles.size() > 0 && writeback_cycles[$] >= cycle - 17) begin
        return 1'b0;
      end
      if (return_cycles.size() > 0 && return_cycles[$] >= cycle - 17) begin
        return 1'b0;
      end
      return cycle >= start_cycle + 17;
    endfunction

    function bit recent_return(int cycle);
      return return_cycles.size() > 0 && return_cycles[$] >= cycle - RETURN_SETTLE;
    endfunction

    // whether the tag queue surely holds a tag, or surely holds none
    function void tag_state(int cycle, output bit available, output bit exhausted);
      int in_use;
      int outstanding;
      int recent;
      in_use = 0;
      outstanding = 0;
      recent = 0;
      foreach (sends[i]) begin
        if (sends[i].grant < cycle) begin
          if (sends[i].returned >= cycle - 8) begin
            in_use++;
          end
          if (sends[i].returned >= cycle - 1) begin
            outstanding++;
          end
          if (sends[i].grant >= cycle - 8) begin
            recent++;
          end
        end
      end
      exhausted = (outstanding >= EU_TAGS);
      available = (cycle >= start_cycle + 24) && (in_use <= EU_TAGS - TAG_QUEUE_DEPTH)
               && (recent < TAG_QUEUE_DEPTH);
    endfunction

    function void check_register(int index, int cycle, string name, ref bit blocked, ref bit uncertain,
                                 ref string reason);
      case (register_state(index, cycle))
        1: begin
          blocked = 1'b1;
          reason = $sformatf("%s (index %0d) is pending", name, index);
        end
        2: uncertain = 1'b1;
        default: ;
      endcase
    endfunction

    function bit write_possible_now(int cycle);
      foreach (write_buffer[i]) begin
        if (!read_mask[slot(cycle)][bank_of(write_buffer[i].index)]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // a return can take its bank ahead of the write buffer only after a drain cycle, which grants nothing
    function bit priority_possible(int cycle);
      return drain_possible_at[slot(cycle - 1)] && !granted_at[slot(cycle - 1)];
    endfunction

    // an entry of an exactly known full buffer is surely written when its bank is free of reads and of
    // the previous cycle's candidates' banks, which the arbiter may keep free, and no return can take it first
    function bit write_certain(int cycle);
      bit [BANKS-1:0] blocked_banks;
      if (write_buffer.size() != WRITE_BUFFER_DEPTH || write_count_low < WRITE_BUFFER_DEPTH
          || priority_possible(cycle)) begin
        return 1'b0;
      end
      blocked_banks = read_mask[slot(cycle)] | candidate_banks[slot(cycle - 1)];
      foreach (write_buffer[i]) begin
        if (write_buffer[i].enter < cycle && !blocked_banks[bank_of(write_buffer[i].index)]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit any_undecided(int states[$]);
      foreach (states[i]) begin
        if (states[i] == 2) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // condition 1 alone: 0 met, 1 surely failed, 2 undecided
    function int registers_condition(request_t candidate, int cycle);
      int states[$];
      if (candidate.src0_en) begin
        states.push_back(register_state(candidate.index0, cycle));
      end
      if (candidate.src1_en) begin
        states.push_back(register_state(candidate.index1, cycle));
      end
      if (candidate.dst_en) begin
        states.push_back(register_state(candidate.index_dst, cycle));
      end
      foreach (states[i]) begin
        if (states[i] == 1) begin
          return 1;
        end
      end
      return any_undecided(states) ? 2 : 0;
    endfunction

    // condition 2 alone
    function int tag_condition(request_t candidate, int cycle);
      bit available;
      bit exhausted;
      if (!is_load(candidate)) begin
        return 0;
      end
      tag_state(cycle, available, exhausted);
      if (exhausted) begin
        return 1;
      end
      return available ? 0 : 2;
    endfunction

    // held mark: the candidate failed condition 1 in the last cycle and nothing cleared one of its enabled
    // registers at the edge that ended it. a writeback to one of them that was not surely pending leaves
    // the mark open, since the ports do not show whether the design counts it as a clear.
    function int mark_state(request_t candidate, int cycle);
      int indices[$];
      bit uncertain;
      if (cycle - 1 < start_cycle || condition_serial[slot(cycle - 1)][candidate.queue] != candidate.serial
          || condition_state[slot(cycle - 1)][candidate.queue] == 0) begin
        return 0;
      end
      if (candidate.src0_en) begin
        indices.push_back(candidate.index0);
      end
      if (candidate.src1_en) begin
        indices.push_back(candidate.index1);
      end
      if (candidate.dst_en) begin
        indices.push_back(candidate.index_dst);
      end
      uncertain = 1'b0;
      foreach (indices[i]) begin
        if (cycle - 2 >= start_cycle && records[slot(cycle - 2)].writeback_index == indices[i]) begin
          if (register_state(indices[i], cycle - 1) == 1) begin
            return 0;
          end
          uncertain = 1'b1;
        end
        if (register_state(indices[i], cycle - 1) != 0 && register_state(indices[i], cycle) != 1) begin
          uncertain = 1'b1;
        end
      end
      return uncertain ? 2 : condition_state[slot(cycle - 1)][candidate.queue];
    endfunction

    // condition 6: the bank pins give the writes of the next cycle exactly. without them it is met only
    // when no write-buffer entry may use one of the source banks and no return is near.
    function int write_condition(request_t candidate, int cycle, bit reserved_one, output int bank);
      bit [BANKS-1:0] first;
      bit [BANKS-1:0] clash;
      int late;
      bank = -1;
      if (reserved_one) begin
        return 0;
      end
      read_banks(candidate, first, late);
      if (written_cycle[slot(cycle + 1)] == cycle + 1) begin
        clash = written_at[slot(cycle + 1)] & first;
        for (int b = 0; b < BANKS; b++) begin
          if (clash[b]) begin
            bank = b;
          end
        end
        return (bank >= 0) ? 1 : 0;
      end
      if (recent_return(cycle)) begin
        return 2;
      end
      foreach (write_buffer[i]) begin
        if (first[bank_of(write_buffer[i].index)]) begin
          return 2;
        end
      end
      return 0;
    endfunction

    // conditions 1 to 3 of a queue head, for the late wait: 0 met, 1 surely failed, 2 undecided. the
    // arrival register never holds others back.
    function int head_ready_state(request_t candidate, int cycle, bit drain_certain, bit drain_possible);
      int registers;
      int tag;
      if (candidate.accept_cycle >= cycle - 1 || drain_certain) begin
        return 1;
      end
      registers = registers_condition(candidate, cycle);
      tag = tag_condition(candidate, cycle);
      if (registers == 1 || tag == 1) begin
        return 1;
      end
      return (registers == 2 || tag == 2 || drain_possible) ? 2 : 0;
    endfunction

    // late wait of candidate k: held when the oldest head that meets conditions 1 to 3 is older and fails 4
    // or 5, and k makes a late read or is a load. 0 free, 1 surely held, 2 undecided.
    function int late_wait_state(int candidates[$], int ready[$], int k, int late, output int head);
      int state;
      head = -1;
      if (!makes_late_read(requests[candidates[k]]) && !is_load(requests[candidates[k]])) begin
        return 0;
      end
      state = 0;
      for (int i = k - 1; i >= 0; i--) begin
        int conflict;
        conflict = int'(late_read_conflict(requests[candidates[i]], late));
        case (ready[i])
          0: begin
            state = conflict;
            head = (conflict == 1) ? i : -1;
          end
          2: if (state != conflict) begin
            state = 2;
          end
          default: ;
        endcase
      end
      return state;
    endfunction

    // 0 when the check stage rules surely let a candidate go, 1 when they surely hold it, 2 undecided
    function int judge(request_t candidate, int cycle, bit drain_certain, bit drain_possible, bit reserved_one,
                       int late_wait, int waiting_serial, output string reason);
      bit blocked;
      bit uncertain;
      int write_state;
      int written_bank;
      blocked = 1'b0;
      uncertain = 1'b0;
      reason = "";
      if (candidate.src0_en) begin
        check_register(candidate.index0, cycle, "src0", blocked, uncertain, reason);
      end
      if (candidate.src1_en) begin
        check_register(candidate.index1, cycle, "src1", blocked, uncertain, reason);
      end
      if (candidate.dst_en) begin
        check_register(candidate.index_dst, cycle, "dst", blocked, uncertain, reason);
      end
      if (late_read_conflict(candidate, late_bank_at[slot(cycle)])) begin
        blocked = 1'b1;
        reason = $sformatf("it meets the late read in bank %0d", late_bank_at[slot(cycle)]);
      end
      if (is_load(candidate)) begin
        bit available;
        bit exhausted;
        tag_state(cycle, available, exhausted);
        if (exhausted) begin
          blocked = 1'b1;
          reason = "every tag of the EU is outstanding";
        end else if (!available) begin
          uncertain = 1'b1;
        end
      end
      if (late_wait == 1) begin
        blocked = 1'b1;
        reason = $sformatf("an older request (%0d) waits on the late read in bank %0d", waiting_serial,
                           late_bank_at[slot(cycle)]);
      end else if (late_wait == 2) begin
        uncertain = 1'b1;
      end
      write_state = write_condition(candidate, cycle, reserved_one, written_bank);
      if (write_state == 1) begin
        blocked = 1'b1;
        reason = $sformatf("bank %0d is written in the next cycle", written_bank);
      end else if (write_state == 2) begin
        uncertain = 1'b1;
      end
      if (drain_certain) begin
        blocked = 1'b1;
        reason = "the cycle is a drain cycle";
      end else if (drain_possible) begin
        uncertain = 1'b1;
      end

      if (blocked) begin
        return 1;
      end
      return uncertain ? 2 : 0;
    endfunction

    // one cycle of the check stage, judged once every grant up to it is known
    function void process(int cycle);
      cycle_record_t record;
      int occupancy[THREADS];
      int candidates[$];
      int state[$];
      int ready[$];
      string reasons[$];
      int granted;
      int first_free;
      int expected;
      int reserved;
      bit reserved_known;
      bit drain_possible;
      bit drain_certain;
      bit full_possible;
      bit return_first;
      bit [BANKS-1:0] certain_block;
      bit [BANKS-1:0] maybe_block;
      bit write_possible;

      record = records[slot(cycle)];

      // write buffer arrivals of the previous cycle
      if (cycle > start_cycle && records[slot(cycle - 1)].writeback_index >= 0) begin
        int index;
        index = records[slot(cycle - 1)].writeback_index;
        writeback_cycles.push_back(cycle - 1);
        write_buffer.push_back('{index, cycle, 1'b1, 0,
                                 write_buffer.size() < WRITE_BUFFER_DEPTH ? write_buffer.size() : WRITE_BUFFER_DEPTH - 1});
        if (register_state(index, cycle - 1) == 1) begin
          set_free(index, cycle + 1);
        end
      end

      // ready outputs, where in large mode bit t+2 is a copy of bit t
      occupancy = '{default: 0};
      foreach (requests[i]) begin
        if (requests[i].accept_cycle < cycle) begin
          occupancy[requests[i].queue]++;
        end
      end
      for (int thread = 0; thread < THREADS; thread++) begin
        int queue;
        queue = record.mode_large ? thread % 2 : thread;
        if (record.check_issue_ready && record.issue_ready[thread] != (occupancy[queue] < ISSUE_QUEUE_DEPTH)) begin
          report_error($sformatf("eu%0d cycle %0d: issue_ready[%0d] %0d with %0d requests of queue %0d held",
                                 eu, cycle, thread, record.issue_ready[thread], occupancy[queue], queue));
        end
      end
      if (record.check_writeback_ready && record.writeback_ready && write_count_low >= WRITE_BUFFER_DEPTH
          && !write_possible_now(cycle)) begin
        report_error($sformatf("eu%0d cycle %0d: wb_ready high with the write buffer full", eu, cycle));
      end
      if (record.check_writeback_ready && !record.writeback_ready && write_buffer.size() < WRITE_BUFFER_DEPTH) begin
        report_error($sformatf("eu%0d cycle %0d: wb_ready low with at most %0d writes buffered",
                               eu, cycle, write_buffer.size()));
      end

      // a low wb_ready out of reset means four entries at the start of the cycle
      if (record.check_writeback_ready && !record.writeback_ready && write_count_low < WRITE_BUFFER_DEPTH) begin
        write_count_low = WRITE_BUFFER_DEPTH;
      end

      // drain cycle, where a return in the last 64 cycles leaves the write buffer unbounded
      if (quiet(cycle) && !recent_return(cycle)) begin
        write_buffer.delete();
        write_count_low = 0;
      end

      // a full buffer forces a drain only when none of its entries is written in the cycle, and a high
      // wb_ready rules that out, since the writeback it takes needs a slot
      certain_block = read_mask[slot(cycle)];
      full_possible = record.check_writeback_ready ? !record.writeback_ready
                                                   : write_buffer.size() >= WRITE_BUFFER_DEPTH;
      drain_certain = write_count_low >= WRITE_BUFFER_DEPTH && !write_possible_now(cycle);
      foreach (write_buffer[i]) begin
        if (write_buffer[i].surely_present && certain_block[bank_of(write_buffer[i].index)]
            && cycle - write_buffer[i].enter >= DRAIN_WAIT + 1) begin
          drain_certain = 1'b1;
        end
      end
      if (recent_return(cycle)) begin
        drain_possible = 1'b1;
      end else if (quiet(cycle)) begin
        drain_possible = 1'b0;
      end else begin
        drain_possible = (full_possible && !write_certain(cycle))
                      || (write_buffer.size() > 0 && cycle - write_buffer[0].enter >= DRAIN_WAIT - 1);
      end
      drain_possible_at[slot(cycle)] = drain_possible || drain_certain;

      // check stage, whose candidates are the oldest request of each queue
      candidates.delete();
      state.delete();
      reasons.delete();
      granted = -1;
      candidate_banks[slot(cycle)] = '0;
      begin
        bit [THREADS-1:0] seen;
        seen = '0;
        foreach (requests[i]) begin
          if (!seen[requests[i].queue]) begin
            seen[requests[i].queue] = 1'b1;
            if (requests[i].accept_cycle < cycle) begin
              candidates.push_back(i);
            end
          end
        end
      end
      foreach (requests[i]) begin
        if (requests[i].grant_cycle == cycle) begin
          bit is_candidate;
          is_candidate = 1'b0;
          foreach (candidates[k]) begin
            is_candidate |= (candidates[k] == i);
          end
          if (!is_candidate) begin
            report_error($sformatf("eu%0d cycle %0d: request %0d granted while it was no candidate (accepted in %0d)",
                                   eu, cycle, requests[i].serial, requests[i].accept_cycle));
          end
          granted = i;
        end
      end

      // the reserved candidate is the oldest that meets conditions 2 and 3 and is not marked as held. the
      // arbiter keeps its source banks free, so condition 6 holds for it.
      reserved = -1;
      reserved_known = 1'b1;
      foreach (candidates[k]) begin
        int mark;
        int tag;
        if (drain_certain) begin
          break;
        end
        mark = mark_state(requests[candidates[k]], cycle);
        tag = tag_condition(requests[candidates[k]], cycle);
        if (mark == 1 || tag == 1) begin
          continue;
        end
        if (drain_possible || mark == 2 || tag == 2) begin
          reserved_known = 1'b0;
        end else begin
          reserved = k;
        end
        break;
      end
      ready.delete();
      foreach (candidates[k]) begin
        ready.push_back(head_ready_state(requests[candidates[k]], cycle, drain_certain, drain_possible));
      end
      foreach (candidates[k]) begin
        bit [BANKS-1:0] first;
        int late;
        int late_wait;
        int head;
        string reason;
        read_banks(requests[candidates[k]], first, late);
        candidate_banks[slot(cycle)] |= first;
        late_wait = late_wait_state(candidates, ready, k, late_bank_at[slot(cycle)], head);
        state.push_back(judge(requests[candidates[k]], cycle, drain_certain, drain_possible,
                              reserved_known && k == reserved, late_wait,
                              head >= 0 ? requests[candidates[head]].serial : -1, reason));
        reasons.push_back(reason);
      end
      if (reserved_known && reserved >= 0 && written_cycle[slot(cycle + 1)] == cycle + 1) begin
        bit [BANKS-1:0] first;
        int late;
        read_banks(requests[candidates[reserved]], first, late);
        reserved_checks++;
        if ((written_at[slot(cycle + 1)] & first) != '0) begin
          report_error($sformatf("eu%0d cycle %0d: banks %b of the reserved request %0d are written in the next cycle",
                                 eu, cycle, written_at[slot(cycle + 1)] & first, requests[candidates[reserved]].serial));
        end
      end

      // condition 1 of every candidate, for the marks of the next cycle
      foreach (condition_serial[slot(cycle)][queue]) begin
        condition_serial[slot(cycle)][queue] = -1;
      end
      foreach (candidates[k]) begin
        condition_serial[slot(cycle)][requests[candidates[k]].queue] = requests[candidates[k]].serial;
        condition_state[slot(cycle)][requests[candidates[k]].queue] = registers_condition(requests[candidates[k]], cycle);
      end

      // a candidate that meets every condition, condition 6 included, is granted unless an older one is
      first_free = -1;
      expected = -1;
      foreach (candidates[k]) begin
        if (state[k] == 0) begin
          first_free = k;
          break;
        end
      end
      if (first_free >= 0) begin
        expected = first_free;
        for (int k = 0; k < first_free; k++) begin
          if (state[k] != 1) begin
            expected = -1;
          end
        end
      end
      foreach (candidates[k]) begin
        if (candidates[k] == granted && state[k] == 1) begin
          report_error($sformatf("eu%0d cycle %0d: request %0d granted although %s",
                                 eu, cycle, requests[granted].serial, reasons[k]));
        end
      end
      if (first_free >= 0) begin
        if (granted < 0 && cycle >= open_until) begin
          report_error($sformatf("eu%0d cycle %0d: request %0d not granted although nothing holds it",
                                 eu, cycle, requests[candidates[first_free]].serial));
        end else if (granted > candidates[first_free]) begin
          report_error($sformatf("eu%0d cycle %0d: request %0d granted ahead of the older request %0d, which could go",
                                 eu, cycle, requests[granted].serial, requests[candidates[first_free]].serial));
        end
      end
      if (candidates.size() > 0) begin
        if (expected >= 0) begin
          passed_checks++;
          if (requests[candidates[expected]].accept_cycle == cycle - 1) begin
            int latency;
            latency = GRANT_TO_OPERAND + 1 + (granted == candidates[expected] ? 0 : 1);
            at_once++;
            if (latency > at_once_latency_max) begin
              at_once_latency_max = latency;
            end
          end
        end else if (first_free < 0 && !any_undecided(state)) begin
          held_checks++;
        end else begin
          open_checks++;
        end
      end
      if (drain_certain) begin
        drain_cycles++;
      end

      // grant effects
      granted_at[slot(cycle)] = (granted >= 0);
      late_bank_at[slot(cycle + 1)] = -1;
      read_mask[slot(cycle + 2)] = '0;
      if (granted >= 0) begin
        request_t winner;
        bit [BANKS-1:0] first;
        int late;
        winner = requests[granted];
        requests.delete(granted);
        if (winner.src0_en && register_state(winner.index0, cycle) == 2) begin
          set_free(winner.index0, cycle);
        end
        if (winner.src1_en && register_state(winner.index1, cycle) == 2) begin
          set_free(winner.index1, cycle);
        end
        if (winner.dst_en) begin
          busy_from[winner.index_dst] = cycle + 1;
          maybe_from[winner.index_dst] = NEVER;
          free_from[winner.index_dst] = NEVER;
        end
        read_banks(winner, first, late);
        read_mask[slot(cycle + 1)] |= first;
        if (late >= 0) begin
          read_mask[slot(cycle + 2)][late] = 1'b1;
        end
        late_bank_at[slot(cycle + 1)] = late;
      end

      // returns accepted at the port
      if (record.return_index >= 0) begin
        return_cycles.push_back(cycle);
        if (register_state(record.return_index, cycle) == 1) begin
          maybe_from[record.return_index] = cycle + RETURN_CLEAR_MIN;
          free_from[record.return_index] = cycle + RETURN_SETTLE;
        end
      end

      // banks that keep the write buffer from writing
      maybe_block = candidate_banks[slot(cycle - 1)];
      return_first = priority_possible(cycle) && recent_return(cycle);
      // an entry left alone in a cycle with its bank free under any arbiter was passed over for an
      // older one, which can happen only as often as older entries were present when it came in
      write_possible = 1'b0;
      for (int i = write_buffer.size() - 1; i >= 0; i--) begin
        int bank;
        bank = bank_of(write_buffer[i].index);
        if (!certain_block[bank]) begin
          write_possible = 1'b1;
          write_buffer[i].surely_present = 1'b0;
          if (!maybe_block[bank] && !return_first && write_buffer[i].enter < cycle) begin
            write_buffer[i].free_cycles++;
            if (write_buffer[i].free_cycles > write_buffer[i].older) begin
              write_buffer.delete(i);
            end
          end
        end
      end
      write_count_low = write_count_low + int'(record.writeback_index >= 0) - int'(write_possible);
      if (write_count_low < 0) begin
        write_count_low = 0;
      end

      while (write_buffer.size() > 0 && write_buffer[0].enter < cycle - RETURN_SETTLE) begin
        void'(write_buffer.pop_front());
      end
      while (return_cycles.size() > 1 && return_cycles[0] < cycle - RETURN_SETTLE) begin
        void'(return_cycles.pop_front());
      end
      while (writeback_cycles.size() > 1 && writeback_cycles[0] < cycle - RETURN_SETTLE) begin
        void'(writeback_cycles.pop_front());
      end
      processed = cycle + 1;
    endfunction

    function void process_until(int cycle);
      while (processed <= cycle) begin
        process(processed);
      end
      while (sends.size() > 0 && sends[0].returned < processed - 16) begin
        void'(sends.pop_front());
      end
    endfunction
  endclass

endpackage
