# CTRL.ENABLE and SPARES reach the ingress through one more register, as if
# axi_clk were retimed into clk, so they take effect one clk edge later than
# the interface document allows
/^  logic        words_clk;$/a\
  logic        enable_late;\
  logic [2:0]  spare_rows_late;\
  logic [3:0]  spare_columns_late;\
\
  always_ff @(posedge clk) begin\
    enable_late <= cfg_enable;\
    spare_rows_late <= cfg_spare_rows;\
    spare_columns_late <= cfg_spare_columns;\
  end
s/ & cfg_enable & / \& enable_late \& /
s/<= cfg_spare_rows;/<= spare_rows_late;/
s/<= cfg_spare_columns;/<= spare_columns_late;/
