  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("FAIL %s: %s (t=%0t)", test_name, message, $time);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction
