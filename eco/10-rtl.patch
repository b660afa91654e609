diff -ru a/rtl/mvi_top.sv b/rtl/mvi_top.sv
--- a/rtl/mvi_top.sv	2026-12-24 04:41:20.714796896 +0000
+++ b/rtl/mvi_top.sv	2026-12-24 04:41:28.757294923 +0000
@@ -139,6 +139,8 @@
   logic [11:0]              v_active;
   logic [11:0]              vsync_start;
   logic [11:0]              vsync_end;
+  logic                     hsync_pol;
+  logic                     vsync_pol;
 
   reg_file u_reg_file (
     .clk            (core_clk),
@@ -177,7 +179,9 @@
     .v_total        (v_total),
     .v_active       (v_active),
     .vsync_start    (vsync_start),
-    .vsync_end      (vsync_end)
+    .vsync_end      (vsync_end),
+    .hsync_pol      (hsync_pol),
+    .vsync_pol      (vsync_pol)
   );
 
   // PANEL TIMING
@@ -202,6 +206,8 @@
     .vsync_start (vsync_start),
     .vsync_end   (vsync_end),
     .row_repeat  (cfg_row_repeat),
+    .hsync_pol   (hsync_pol),
+    .vsync_pol   (vsync_pol),
     .tim_de      (tim_de),
     .tim_hsync   (tim_hsync),
     .tim_vsync   (tim_vsync),
diff -ru a/rtl/panel_timing.sv b/rtl/panel_timing.sv
--- a/rtl/panel_timing.sv	2026-12-24 04:41:20.714862048 +0000
+++ b/rtl/panel_timing.sv	2026-12-24 04:41:28.757052308 +0000
@@ -14,6 +14,8 @@
   input  logic [11:0] vsync_start,
   input  logic [11:0] vsync_end,
   input  logic [7:0]  row_repeat,
+  input  logic        hsync_pol,
+  input  logic        vsync_pol,
 
   // TIMING TO THE PARTITIONS
   output logic        tim_de,
@@ -148,6 +150,9 @@
   end
 
   // OUTPUT REGISTERS
+  // The sync polarities are applied here, ahead of the partitions' pipeline,
+  // so that a change travels with the waveform and the ports keep their
+  // paths. While stopped each sync is its polarity bit, its inactive level.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       tim_de <= 1'b0;
@@ -159,8 +164,8 @@
       tim_hold <= 2'b00;
     end else begin
       tim_de <= run && active && (h >= h_start);
-      tim_hsync <= run && (h >= hsync_start) && (h < hsync_end);
-      tim_vsync <= run && (v >= vsync_start) && (v < vsync_end);
+      tim_hsync <= hsync_pol ^ (run && (h >= hsync_start) && (h < hsync_end));
+      tim_vsync <= vsync_pol ^ (run && (v >= vsync_start) && (v < vsync_end));
       tim_line <= run && active && (h == 11'd0);
       tim_frame <= run && active && (v == 12'd0) && (h == 11'd0);
       tim_rdbuf <= run && rdbuf;
diff -ru a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv	2026-12-24 04:41:20.715022259 +0000
+++ b/rtl/reg_file.sv	2026-12-24 04:41:28.756703124 +0000
@@ -46,7 +46,9 @@
   output logic [11:0]               v_total,
   output logic [11:0]               v_active,
   output logic [11:0]               vsync_start,
-  output logic [11:0]               vsync_end
+  output logic [11:0]               vsync_end,
+  output logic                      hsync_pol,
+  output logic                      vsync_pol
 );
 
   // REGISTER MAP
@@ -77,6 +79,7 @@
   localparam int VSYNC_START = 20;
   localparam int VSYNC_END = 21;
   localparam int SHADOWED = 22;
+  localparam int SYNC_POL = 15;                    // polarity bit of HSYNC_START and VSYNC_START
 
   function automatic logic [7:0] shadow_addr(input int index);
     if (index < FIRST_COL) begin
@@ -106,6 +109,15 @@
     end
   endfunction
 
+  function automatic logic [31:0] shadow_mask(input int index);
+    logic [31:0] mask;
+    mask = (32'd1 << shadow_width(index)) - 32'd1;
+    if (index == HSYNC_START || index == VSYNC_START) begin
+      mask[SYNC_POL] = 1'b1;
+    end
+    return mask;
+  endfunction
+
   function automatic logic [31:0] shadow_reset(input int index);
     case (index)
       VIEWS:         return 32'd8;
@@ -237,7 +249,7 @@
 
   for (genvar i = 0; i < SHADOWED; i++) begin : gen_config
     localparam logic [7:0]  ADDR = shadow_addr(i);
-    localparam logic [31:0] MASK = (32'd1 << shadow_width(i)) - 32'd1;
+    localparam logic [31:0] MASK = shadow_mask(i);
     localparam logic [31:0] RESET = shadow_reset(i);
     logic        write_live;
     logic        live_clk;
@@ -313,6 +325,8 @@
   assign v_active = shadow[V_ACTIVE][11:0];
   assign vsync_start = shadow[VSYNC_START][11:0];
   assign vsync_end = shadow[VSYNC_END][11:0];
+  assign hsync_pol = shadow[HSYNC_START][SYNC_POL];
+  assign vsync_pol = shadow[VSYNC_START][SYNC_POL];
 
   // STATUS INPUTS
   logic [REGIONS-1:0] miss_q;
