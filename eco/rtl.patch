diff -ruN a/rtl/config_active.sv b/rtl/config_active.sv
--- a/rtl/config_active.sv
+++ b/rtl/config_active.sv
@@ -19,6 +19,7 @@
   input  logic                                staging_dilation2,
   input  logic [COLUMN_BITS-1:0]              staging_last_column,
   input  logic [ROW_BITS-1:0]                 staging_last_row,
+  input  logic [15:0]                         staging_activation,
 
   input  logic                                commit_request,
   output logic                                commit_acknowledge,
@@ -38,7 +39,11 @@
   output logic                                active_stride2,
   output logic                                active_dilation2,
   output logic [COLUMN_BITS-1:0]              active_last_column,
-  output logic [ROW_BITS-1:0]                 active_last_row
+  output logic [ROW_BITS-1:0]                 active_last_row,
+  output logic [15:0]                         active_activation,
+  output logic signed [9:0]                   active_lower_limit,
+  output logic signed [9:0]                   active_upper_limit,
+  output logic signed [7:0]                   active_floor
 );
 
   // --------------------------------------------------------------------------
@@ -113,6 +118,30 @@
     active_dilation2   <= staging_dilation2;
     active_last_column <= staging_last_column;
     active_last_row    <= staging_last_row;
+    active_activation  <= staging_activation;
+  end
+
+  // --------------------------------------------------------------------------
+  // Clamp limits
+  // --------------------------------------------------------------------------
+
+  // The requantizers compare their value before the zero point with the
+  // bounds less the zero point. The limits are registered one cycle after
+  // the active registers, which is long before the first result of a new
+  // frame reaches the clamp, so that no adder of configuration bits lies on
+  // the output stage's paths.
+  logic signed [7:0] activation_min;
+  logic signed [7:0] activation_max;
+  logic signed [7:0] zero_point;
+
+  assign activation_min = active_activation[7:0];
+  assign activation_max = active_activation[15:8];
+  assign zero_point     = active_zero_point;
+
+  always_ff @(posedge clk) begin
+    active_lower_limit <= 10'(activation_min) - 10'(zero_point);
+    active_upper_limit <= 10'(activation_max) - 10'(zero_point);
+    active_floor       <= (activation_min > activation_max) ? activation_max : activation_min;
   end
 
   // --------------------------------------------------------------------------
diff -ruN a/rtl/dwc_engine.sv b/rtl/dwc_engine.sv
--- a/rtl/dwc_engine.sv
+++ b/rtl/dwc_engine.sv
@@ -112,6 +112,7 @@
   logic                                staging_dilation2;
   logic [COLUMN_BITS-1:0]              staging_last_column;
   logic [ROW_BITS-1:0]                 staging_last_row;
+  logic [15:0]                         staging_activation;
 
   logic                                commit_request;
   logic                                commit_acknowledge;
@@ -132,6 +133,10 @@
   logic                                active_dilation2;
   logic [COLUMN_BITS-1:0]              active_last_column;
   logic [ROW_BITS-1:0]                 active_last_row;
+  logic [15:0]                         active_activation;
+  logic signed [9:0]                   active_lower_limit;
+  logic signed [9:0]                   active_upper_limit;
+  logic signed [7:0]                   active_floor;
 
   ring_node u_ring_node (
     .ring_clk            (ring_clk),
@@ -157,6 +162,7 @@
     .staging_dilation2   (staging_dilation2),
     .staging_last_column (staging_last_column),
     .staging_last_row    (staging_last_row),
+    .staging_activation  (staging_activation),
     .commit_request      (commit_request),
     .commit_acknowledge  (commit_acknowledge),
     .clear_request       (clear_request),
@@ -178,6 +184,7 @@
     .staging_dilation2   (staging_dilation2),
     .staging_last_column (staging_last_column),
     .staging_last_row    (staging_last_row),
+    .staging_activation  (staging_activation),
     .commit_request      (commit_request),
     .commit_acknowledge  (commit_acknowledge),
     .clear_request       (clear_request),
@@ -195,7 +202,11 @@
     .active_stride2      (active_stride2),
     .active_dilation2    (active_dilation2),
     .active_last_column  (active_last_column),
-    .active_last_row     (active_last_row)
+    .active_last_row     (active_last_row),
+    .active_activation   (active_activation),
+    .active_lower_limit  (active_lower_limit),
+    .active_upper_limit  (active_upper_limit),
+    .active_floor        (active_floor)
   );
 
   // --------------------------------------------------------------------------
@@ -392,6 +403,10 @@
       .scales         (lane_scales),
       .shifts         (lane_shifts),
       .zero_point     (active_zero_point),
+      .activation_max (active_activation[15:8]),
+      .floor_value    (active_floor),
+      .lower_limit    (active_lower_limit),
+      .upper_limit    (active_upper_limit),
       .result_valid   (result_valid[lane]),
       .result_half    (result_half[lane]),
       .result_byte    (result_bytes[lane])
diff -ruN a/rtl/requantizer.sv b/rtl/requantizer.sv
--- a/rtl/requantizer.sv
+++ b/rtl/requantizer.sv
@@ -18,6 +18,10 @@
   input  logic [SLOT_CYCLES-1:0][SCALE_BITS-1:0] scales,
   input  logic [SLOT_CYCLES-1:0][SHIFT_BITS-1:0] shifts,
   input  logic signed [7:0]                      zero_point,
+  input  logic signed [7:0]                      activation_max,
+  input  logic signed [7:0]                      floor_value,
+  input  logic signed [9:0]                      lower_limit,
+  input  logic signed [9:0]                      upper_limit,
 
   output logic                                   result_valid,
   output logic [HALF_BITS-1:0]                   result_half,
@@ -224,21 +228,29 @@
   end
 
   // --------------------------------------------------------------------------
-  // Zero point and saturation, registered in the output buffer
+  // Zero point, saturation and activation clamp, registered in the output
+  // buffer
   // --------------------------------------------------------------------------
 
+  // Both bounds lie within INT8, so clamping the unsaturated value to them
+  // gives what saturation followed by the clamp gives. The limits are the
+  // bounds less the zero point, so the compares run beside the zero point's
+  // add. The floor value is the upper bound where the lower one lies above it.
   logic signed [CLAMP_BITS:0] offset;
+  logic                       below;
+  logic                       above;
 
   assign offset = (CLAMP_BITS+1)'(rq2_value) + (CLAMP_BITS+1)'(zero_point);
 
-  // A value that overflowed nine bits saturates for every zero point
+  // A value that overflowed nine bits lies beyond either bound
+  assign below = rq2_overflow ? rq2_negative  : ((CLAMP_BITS+1)'(rq2_value) < lower_limit);
+  assign above = rq2_overflow ? !rq2_negative : ((CLAMP_BITS+1)'(rq2_value) > upper_limit);
+
   always_comb begin
-    if (rq2_overflow) begin
-      result_byte = rq2_negative ? -8'sd128 : 8'sd127;
-    end else if (offset > 10'sd127) begin
-      result_byte = 8'sd127;
-    end else if (offset < -10'sd128) begin
-      result_byte = -8'sd128;
+    if (above) begin
+      result_byte = activation_max;
+    end else if (below) begin
+      result_byte = floor_value;
     end else begin
       result_byte = offset[7:0];
     end
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -32,6 +32,7 @@
   output logic                                staging_dilation2,
   output logic [COLUMN_BITS-1:0]              staging_last_column,
   output logic [ROW_BITS-1:0]                 staging_last_row,
+  output logic [15:0]                         staging_activation,
 
   output logic                                commit_request,
   input  logic                                commit_acknowledge,
@@ -52,9 +53,10 @@
   localparam int ADDRESS_COMMIT   = 'h2A;
   localparam int ADDRESS_STATUS   = 'h2B;
   localparam int ADDRESS_IDENT    = 'h2C;
+  localparam int ADDRESS_ACTIVATION = 'h2D;
   localparam int ADDRESS_SPACE    = 64;
 
-  localparam logic [31:0] IDENT_VALUE = 32'hDC33_0100 | 32'(LANES);
+  localparam logic [31:0] IDENT_VALUE = 32'hDC33_0200 | 32'(LANES);
 
   // --------------------------------------------------------------------------
   // Core-domain levels
@@ -114,6 +116,7 @@
   logic address_staging;
   logic address_commit;
   logic address_status;
+  logic address_activation;
   logic write_refused;
   logic write_enable;
 
@@ -121,10 +124,11 @@
   assign read_here  = is_request && ring_in_hop == 3'd0 && ring_in_kind == KIND_READ;
   assign write_here = is_request && ring_in_hop == 3'd0 && ring_in_kind == KIND_WRITE;
 
-  assign address_mapped  = ring_in_addr <= 6'(ADDRESS_IDENT);
-  assign address_staging = ring_in_addr <= 6'(ADDRESS_GEOMETRY);
-  assign address_commit  = ring_in_addr == 6'(ADDRESS_COMMIT);
-  assign address_status  = ring_in_addr == 6'(ADDRESS_STATUS);
+  assign address_mapped     = ring_in_addr <= 6'(ADDRESS_ACTIVATION);
+  assign address_activation = ring_in_addr == 6'(ADDRESS_ACTIVATION);
+  assign address_staging    = ring_in_addr <= 6'(ADDRESS_GEOMETRY) || address_activation;
+  assign address_commit     = ring_in_addr == 6'(ADDRESS_COMMIT);
+  assign address_status     = ring_in_addr == 6'(ADDRESS_STATUS);
 
   assign write_refused = !address_mapped
                       || ring_in_addr == 6'(ADDRESS_IDENT)
@@ -196,6 +200,38 @@
   end
 
   // --------------------------------------------------------------------------
+  // Activation bounds
+  // --------------------------------------------------------------------------
+
+  // The ring reset loads the defaults, but only once the commit request has
+  // been low for a ring edge. The core can still copy the staging registers
+  // in the two core cycles after it last saw the request, so the load must
+  // come at least one ring period after the request falls.
+  localparam logic [15:0] ACTIVATION_DEFAULT = 16'h7F80;
+
+  logic activation_default_load;
+  logic activation_enable;
+  logic activation_clk;
+
+  assign activation_default_load = !rst_n && !commit_request;
+  assign activation_enable       = (write_enable && address_activation) || activation_default_load;
+
+  clock_gate u_activation_gate (
+    .clk         (ring_clk),
+    .enable      (activation_enable),
+    .test_enable (scan_en),
+    .gated_clk   (activation_clk)
+  );
+
+  always_ff @(posedge activation_clk) begin
+    if (!rst_n) begin
+      staging_activation <= ACTIVATION_DEFAULT;
+    end else begin
+      staging_activation <= ring_in_data[15:0];
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Commit and status clear requests
   // --------------------------------------------------------------------------
 
@@ -247,6 +283,7 @@
     register_word[ADDRESS_STATUS][8]                  = config_valid_synced;
     register_word[ADDRESS_STATUS][9]                  = commit_pending;
     register_word[ADDRESS_IDENT]                      = IDENT_VALUE;
+    register_word[ADDRESS_ACTIVATION][15:0]           = staging_activation;
   end
 
   // --------------------------------------------------------------------------
