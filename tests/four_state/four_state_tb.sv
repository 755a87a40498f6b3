// Four-state reset runs

`timescale 1ns / 1ps

module four_state_tb;

  string level = "";

  initial begin
    void'($value$plusargs("level=%s", level));
    if (level != "slice" && level != "cluster") begin
      $error("+level=slice or +level=cluster is needed, not '%s'", level);
      $display("FOUR-STATE FAIL");
      $finish;
    end
  end

  four_state_slice u_slice (
    .enable (level == "slice")
  );

  four_state_cluster u_cluster (
    .enable (level == "cluster")
  );

endmodule
