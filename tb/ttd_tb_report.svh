// Bench messages and error count

class bench_report;
  static string test = "";
  static int errors = 0;
  static string first = "";

  static function void error(string message);
    errors++;
    if (errors == 1) first = message;
    if (errors <= 20) $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  static function void note(string message);
    $display("[%9.1f ns] %s: %s", $realtime, test, message);
  endfunction
endclass
