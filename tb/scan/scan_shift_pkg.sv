// Shift check shared by the scan testbenches
package scan_shift_pkg;

  // Every flop is an SDFH, whose QN feeds the next SI, so a chain of odd
  // length returns the pattern inverted.
  class chain_checker;
    string name;
    int length;
    bit sent[$];
    int compared;
    int errors;

    function new(string name, int length);
      this.name = name;
      this.length = length;
    endfunction

    // Called once a cycle before the shift edge: checks the output against
    // the bit sent length cycles ago and returns the next bit to send
    function bit step(logic out);
      bit next;
      if (sent.size() >= length) begin
        bit expected = sent[sent.size() - length] ^ length[0];
        if (out !== expected) begin
          if (errors < 5)
            $display("%s: cycle %0d: scan_out %b, expected %b", name, sent.size(), out, expected);
          errors++;
        end
        compared++;
      end
      next = $urandom_range(1);
      sent.push_back(next);
      return next;
    endfunction

    function bit passed(int wanted);
      if (errors == 0 && compared >= wanted)
        $display("%s: %0d flops, %0d bits came out intact", name, length, compared);
      else
        $display("%s: %0d flops, %0d of %0d bits wrong", name, length, errors, compared);
      return errors == 0 && compared >= wanted;
    endfunction
  endclass

  function automatic int length_of(int chain);
    int length;
    string plusarg;
    plusarg = $sformatf("length_%0d=%%d", chain);
    if (!$value$plusargs(plusarg, length))
      $fatal(1, "no +length_%0d", chain);
    return length;
  endfunction

endpackage
