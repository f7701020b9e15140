diff -ruN a/model/rdd_model_pkg.sv b/model/rdd_model_pkg.sv
--- a/model/rdd_model_pkg.sv
+++ b/model/rdd_model_pkg.sv
@@ -360,6 +360,29 @@
     end
   endfunction
 
+  // registers
+
+  localparam int REVISION = 1;
+  localparam int EVENT_BITS = 7;
+
+  function automatic logic [31:0] id_register(int boundaries);
+    return {16'h5244, 8'h00, 4'(REVISION), 4'(boundaries)};
+  endfunction
+
+  // A ROLL_WIDTH write while CTRL.RUN is 1 keeps the width whatever its strobes,
+  // and sets WIDTH_IGNORED even with no strobe.
+  function automatic logic [15:0] roll_width_write(logic [15:0] width, logic [31:0] data, logic [3:0] strobe,
+                                                   bit run, output bit ignored);
+    logic [15:0] lanes;
+    logic [15:0] value;
+    ignored = run;
+    if (run)
+      return width;
+    lanes = {{8{strobe[1]}}, {8{strobe[0]}}};
+    value = (width & ~lanes) | (data[15:0] & lanes);
+    return (value < 16'd2) ? 16'd2 : value;
+  endfunction
+
   function automatic string record_text(record_t record);
     return $sformatf("{ch %0d col %0d mean %0d max %0d min %0d}", record.channel, record.column,
                      record.mean, record.max, record.min);
