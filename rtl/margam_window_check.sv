// Address check against the programmable windows.
module margam_window_check #(
  parameter int NUM_WINDOWS = 8
) (
  input  logic [47:0]               address,
  input  logic [NUM_WINDOWS*41-1:0] window_base,
  input  logic [NUM_WINDOWS*41-1:0] window_limit,
  input  logic [NUM_WINDOWS-1:0]    window_enable,
  output logic                      allowed
);

  logic [40:0]            line;
  logic [NUM_WINDOWS-1:0] in_window;

  assign line = address[47:7];

  for (genvar i = 0; i < NUM_WINDOWS; i++) begin : g_window
    assign in_window[i] = window_enable[i]
                     & (line >= window_base[41*i +: 41])
                     & (line <= window_limit[41*i +: 41]);
  end

  assign allowed = (address[6:0] == 7'd0) & (in_window != '0);

endmodule
