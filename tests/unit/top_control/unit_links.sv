package unit_links;

  logic [63:0] tap_queue [4][$];
  logic [63:0] update_log [4][$];

endpackage
