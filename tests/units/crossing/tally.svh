// Testbench tally

  int passed, failed;

  task automatic check(string name, bit good);
    if (good) passed++;
    else failed++;
    $display("[tb] %s %s", good ? "PASS" : "FAIL", name);
  endtask
