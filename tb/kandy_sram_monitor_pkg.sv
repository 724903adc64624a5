// Write log and hazard flags that the SRAM models fill and the testbench reads

package kandy_sram_monitor_pkg;

  string instance_names [$];

  // One entry per bank write, oldest first
  real write_time [$];
  int write_instance [$];
  int write_address [$];
  logic [63:0] write_data [$];
  logic [63:0] write_mask [$];
  bit recording = 1'b1;

  int collisions = 0;
  real last_collision_time = 0.0;
  int last_collision_instance = -1;
  int last_collision_address = -1;

  int unknown_writes = 0;
  real last_unknown_time = 0.0;
  int last_unknown_instance = -1;

  function automatic int register_instance(string name);
    instance_names.push_back(name);
    return instance_names.size() - 1;
  endfunction

  function automatic void record_write(real time_ns, int instance_id, int address,
                                       logic [63:0] data, logic [63:0] mask);
    if (!recording) return;
    write_time.push_back(time_ns);
    write_instance.push_back(instance_id);
    write_address.push_back(address);
    write_data.push_back(data);
    write_mask.push_back(mask);
  endfunction

  function automatic void pop_write();
    void'(write_time.pop_front());
    void'(write_instance.pop_front());
    void'(write_address.pop_front());
    void'(write_data.pop_front());
    void'(write_mask.pop_front());
  endfunction

  function automatic void flag_collision(real time_ns, int instance_id, int address);
    collisions++;
    last_collision_time = time_ns;
    last_collision_instance = instance_id;
    last_collision_address = address;
  endfunction

  function automatic void flag_unknown(real time_ns, int instance_id);
    unknown_writes++;
    last_unknown_time = time_ns;
    last_unknown_instance = instance_id;
  endfunction

  // Clock edges at which some macro's read or write enable was not low, over all macros
  longint enabled_edges = 0;

  function automatic void count_enabled_edge();
    enabled_edges++;
  endfunction

  function automatic void clear_flags();
    collisions = 0;
    unknown_writes = 0;
  endfunction

endpackage
