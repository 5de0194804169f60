package gating_pkg;

  // snapshot requests from the bench, answered by every gate monitor
  int unsigned snapshot_request = 0;
  string       snapshot_name [$];
  int unsigned snapshot_edges [$];
  realtime     snapshot_last [$];

  function automatic void record(input string name, input int unsigned edges, input realtime last);
    snapshot_name.push_back(name);
    snapshot_edges.push_back(edges);
    snapshot_last.push_back(last);
  endfunction

endpackage
