--- a/rtl/tile/cgra_context.sv
+++ b/rtl/tile/cgra_context.sv
@@ -17,6 +17,7 @@
   output logic [4:0]       shifter_shift,
   output logic             shifter_saturate_byte,
   output logic             shifter_mac_source,
+  output logic             shifter_relu,
   output logic [1:0][7:0]  mac_length,
   output logic [1:0]       mac_load,
   output logic [1:0]       mac_apply,
@@ -86,6 +87,7 @@
   logic [4:0]      shadow_shifter_shift;
   logic            shadow_saturate_byte;
   logic            shadow_mac_source;
+  logic            shadow_relu;
 
   always_ff @(posedge shadow_clk[5]) begin
     if (reset) begin
@@ -112,6 +114,7 @@
       shadow_shifter_shift <= '0;
       shadow_saturate_byte <= 1'b0;
       shadow_mac_source <= 1'b0;
+      shadow_relu <= 1'b0;
     end else begin
       shadow_alu_operation[0] <= cfg_wdata[3:0];
       shadow_alu_shift[0] <= cfg_wdata[7:4];
@@ -120,6 +123,7 @@
       shadow_shifter_shift <= cfg_wdata[20:16];
       shadow_saturate_byte <= cfg_wdata[21];
       shadow_mac_source <= cfg_wdata[22];
+      shadow_relu <= cfg_wdata[23];
     end
   end
 
@@ -305,10 +309,12 @@
       shifter_shift <= '0;
       shifter_saturate_byte <= 1'b0;
       shifter_mac_source <= 1'b0;
+      shifter_relu <= 1'b0;
     end else begin
       shifter_shift <= shadow_shifter_shift;
       shifter_saturate_byte <= shadow_saturate_byte;
       shifter_mac_source <= shadow_mac_source;
+      shifter_relu <= shadow_relu;
     end
   end
 
--- a/rtl/tile/cgra_shifter.sv
+++ b/rtl/tile/cgra_shifter.sv
@@ -16,6 +16,7 @@
   input  logic [4:0]  shift,
   input  logic        saturate_byte,  // SAT8
   input  logic        mac_source,     // SRC
+  input  logic        relu,           // RELU
   output logic [15:0] result,
   output logic        result_valid
 );
@@ -38,6 +39,7 @@
   logic [31:0] operand_reg;
   logic [4:0]  shift_reg;
   logic        saturate_byte_reg;
+  logic        relu_reg;
   logic        operand_valid_reg;
   logic        operand_clk;
 
@@ -53,10 +55,12 @@
       operand_reg <= '0;
       shift_reg <= '0;
       saturate_byte_reg <= 1'b0;
+      relu_reg <= 1'b0;
     end else begin
       operand_reg <= operand;
       shift_reg <= shift;
       saturate_byte_reg <= saturate_byte;
+      relu_reg <= relu;
     end
   end
 
@@ -94,6 +98,13 @@
     end
   end
 
+  // RECTIFY
+  // The rounded shift of a negative operand is never above 0, so the operand's sign
+  // decides the clamp to 0 and arrives a whole stage ahead of the result.
+  logic rectify;
+
+  assign rectify = relu_reg & operand_reg[31];
+
   // RESULT REGISTER
   logic result_clk;
 
@@ -108,7 +119,7 @@
     if (reset) begin
       result <= '0;
     end else begin
-      result <= next_result;
+      result <= rectify ? 16'd0 : next_result;
     end
   end
 
--- a/rtl/tile/cgra_tile.sv
+++ b/rtl/tile/cgra_tile.sv
@@ -90,6 +90,7 @@
   logic [4:0]        shifter_shift;
   logic              shifter_saturate_byte;
   logic              shifter_mac_source;
+  logic              shifter_relu;
   logic [1:0][7:0]   mac_length;
   logic [1:0]        mac_load;
   logic [1:0]        mac_apply;
@@ -119,6 +120,7 @@
     .shifter_shift         (shifter_shift),
     .shifter_saturate_byte (shifter_saturate_byte),
     .shifter_mac_source    (shifter_mac_source),
+    .shifter_relu          (shifter_relu),
     .mac_length            (mac_length),
     .mac_load              (mac_load),
     .mac_apply             (mac_apply),
@@ -273,6 +275,7 @@
     .shift          (shifter_shift),
     .saturate_byte  (shifter_saturate_byte),
     .mac_source     (shifter_mac_source),
+    .relu           (shifter_relu),
     .result         (source_data[SourceShifter]),
     .result_valid   (source_valid[SourceShifter])
   );
