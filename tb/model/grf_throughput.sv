module grf_throughput;

  typedef grf_ref_model_pkg::grf_cluster_model cluster_t;

  initial begin
    cluster_t cluster;
    int warmup;
    int cycles;
    int seed;
    longint grants;
    longint drains;
    longint priority_writes;
    longint stall_pending;
    longint stall_late_read;
    longint stall_tag;
    longint stall_empty;
    longint stall_bank;
    longint past_older;
    longint past_reserved;
    longint late_wait_holds;

    warmup = 500;
    cycles = 20000;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    cluster = new();
    cluster.measure_from = warmup;
    repeat (warmup + cycles) begin
      cluster.step();
    end

    grants = 0;
    drains = 0;
    priority_writes = 0;
    stall_pending = 0;
    stall_late_read = 0;
    stall_tag = 0;
    stall_empty = 0;
    stall_bank = 0;
    past_older = 0;
    past_reserved = 0;
    late_wait_holds = 0;
    for (int eu = 0; eu < grf_ref_model_pkg::EUS; eu++) begin
      grants += cluster.grants[eu];
      drains += cluster.partition[eu].drains;
      priority_writes += cluster.partition[eu].return_priority_writes;
      stall_pending += cluster.partition[eu].stall_pending;
      stall_late_read += cluster.partition[eu].stall_late_read;
      stall_tag += cluster.partition[eu].stall_tag;
      stall_empty += cluster.partition[eu].stall_empty;
      stall_bank += cluster.partition[eu].stall_bank;
      past_older += cluster.partition[eu].grants_past_older;
      past_reserved += cluster.partition[eu].grants_past_reserved;
      late_wait_holds += cluster.partition[eu].late_wait_holds;
    end
    $display("model: %0d cycles after %0d of warm-up, seed %0d", cycles, warmup, seed);
    $display("model: %0d grants, %0d granted at once, %0d past an older candidate, %0d past the reserved one, %0d drain cycles, %0d return writes ahead of the write buffer",
             grants, cluster.latency_count, past_older, past_reserved, drains, priority_writes);
    $display("model: stall cycles %0d pending, %0d late read, %0d send tag, %0d bank kept for a write, %0d queues empty",
             stall_pending, stall_late_read, stall_tag, stall_bank, stall_empty);
    $display("model: %0d cycles in which a head waiting on the late read held back a younger late read or load that met conditions 1 to 5",
             late_wait_holds);
    $display("FIGURE reads_per_eu_cycle %.3f", cluster.reads_per_eu_cycle());
    $finish;
  end

endmodule
