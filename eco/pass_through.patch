diff --git a/model/cherimoya_tvc.py b/model/cherimoya_tvc.py
index 4426fe4..8e447d3 100644
--- a/model/cherimoya_tvc.py
+++ b/model/cherimoya_tvc.py
@@ -51,6 +51,8 @@ class Device:
         self.angle = 0
         self.angle_valid = 0
         self.pass_since_latch = False
+        self.pass_in_latch_cycle = False
+        self.angle_measured = 0
         self.angle_used = 0
         self.live_copy = 0
         self.frame_entries = None
@@ -161,11 +163,18 @@ class Device:
         templates = templates_from_words(self.template_words)
         return tracking.measure_angle(frame, k, threshold, templates, self.offset_range)
 
-    def pass_done(self, angle):
-        """A tracking pass has written its angle."""
+    def pass_done(self, angle, in_latch_cycle=False):
+        """A tracking pass has written its angle.
+
+        A pass whose pass_done falls in the latch cycle is taken by that latch, which still reports a stale angle,
+        and it counts toward the next latch instead.
+        """
         self.angle = angle
         self.angle_valid = 1
-        self.pass_since_latch = True
+        if in_latch_cycle:
+            self.pass_in_latch_cycle = True
+        else:
+            self.pass_since_latch = True
 
     # COMPOSITING
 
@@ -178,11 +187,15 @@ class Device:
         """Latch the angle and the silhouette copy and build the entries of the coming frame.
 
         A latch with no pass finished since the previous one reports a stale angle, the first after reset too.
+        A frame latched without a measured angle is passed through. Its entries keep their alpha, so its tile
+        requests are those of a composited frame.
         """
         if not self.pass_since_latch:
             self.event("angle_stale")
-        self.pass_since_latch = False
+        self.pass_since_latch = self.pass_in_latch_cycle
+        self.pass_in_latch_cycle = False
         self.angle_used = self.angle if self.angle_valid else 0
+        self.angle_measured = self.angle_valid
         self.live_copy = self.sil_copy
         coefs = [[value if value is not None else 0 for value in row] for row in self.coefs]
         h = warp.interpolate_matrix(coefs, self.angle_used)
@@ -212,7 +225,7 @@ class Device:
         if fields["line_end"] != tlast:
             self.event("line_mismatch")
         self.position += 1
-        result = pixel.composite_beat(self.source, entry, data)
+        result = pixel.composite_beat(self.source, entry, data) if self.angle_measured else data
         if fields["frame_end"]:
             self.frame_open = False
             self._start_frame()
@@ -286,8 +299,7 @@ def _self_test():
 
     vehicle = [[pixel.pack_pixel((x, y, 7)) for x in range(8)] for y in range(2)]
     output = device.vehicle_frame(vehicle_beats(vehicle))
-    check("identity frame", output[1][0], pixel.pack_beat(source[0][2], source[0][3]))
-    check("identity flags", [beat[1:] for beat in output[:4]], [(0, 1), (0, 0), (0, 0), (1, 0)])
+    check("passed through without an angle", output, vehicle_beats(vehicle))
 
     # a frame one line long: the extra line passes unchanged and sets long_frame
     long_frame = vehicle_beats(vehicle + [vehicle[0]])
@@ -303,13 +315,33 @@ def _self_test():
     check("angle used after frame end", device.read(registers.ANGLE_USED)[1], 5 << 6 | 9)
     check("stale latches", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 1)
     device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
-    device.vehicle_frame(vehicle_beats(vehicle))
+    output = device.vehicle_frame(vehicle_beats(vehicle))
+    check("identity frame", output[1][0], pixel.pack_beat(source[0][2], source[0][3]))
+    check("identity flags", [beat[1:] for beat in output[:4]], [(0, 1), (0, 0), (0, 0), (1, 0)])
     check("stale without a pass", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 1)
     device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
     device.pass_done(3 << 6)
     device.vehicle_frame(vehicle_beats(vehicle))
     check("fresh after a pass", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 0)
 
+    # a pass in the latch cycle: its angle is taken, the latch is stale, the next latch is not
+    device.core_reset()
+    device.write(registers.FRAME_SIZE, registers.pack_frame_size(8, 2))
+    device.write(registers.SRC_SIZE, registers.pack_src_size(2, 2))
+    device.write(registers.CTRL, registers.pack_ctrl(1, 0, 0))
+    device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
+    beats = vehicle_beats(vehicle)
+    output = device.vehicle_frame(beats[:-1])
+    device.pass_done(7 << 6, in_latch_cycle=True)
+    output += device.vehicle_frame(beats[-1:])
+    check("passed through before the pass", output, beats)
+    check("angle taken in the latch cycle", device.read(registers.ANGLE_USED)[1], 7 << 6)
+    check("stale in the latch cycle", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 1)
+    device.write(registers.STATUS, registers.STATUS_STICKY_MASK)
+    output = device.vehicle_frame(beats)
+    check("composited after the latch cycle", output[1][0], pixel.pack_beat(source[0][2], source[0][3]))
+    check("pass counted at the next latch", device.read(registers.STATUS)[1] >> registers.STATUS_ANGLE_STALE & 1, 0)
+
     templates = [[(t * 977 + r * 131) & tracking.ROW_MASK for r in range(64)] for t in range(16)]
     check("template words", templates_from_words(tracking.template_store_words(templates)), templates)
 
diff --git a/rtl/cherimoya_tvc.sv b/rtl/cherimoya_tvc.sv
index 1064bf8..80c559e 100644
--- a/rtl/cherimoya_tvc.sv
+++ b/rtl/cherimoya_tvc.sv
@@ -118,6 +118,8 @@ module cherimoya_tvc #(
   logic [COORD_W-1:0] coord_push_data;
   logic               frame_end_admitted;
   logic               frame_restart;
+  logic               reset_copy_n;
+  logic               angle_measured;
 
   // HOST INTERFACE
   host_interface u_host (
@@ -200,6 +202,7 @@ module cherimoya_tvc #(
   coord_path u_coord (
     .clk                (clk),
     .rst_n              (core_rst_n),
+    .reset_copy_n       (reset_copy_n),
     .scan_en            (scan_en),
     .cfg_comp_enable    (cfg_comp_enable),
     .cfg_sil_copy       (cfg_sil_copy),
@@ -216,6 +219,7 @@ module cherimoya_tvc #(
     .angle_valid        (angle_valid),
     .pass_done          (pass_done),
     .angle_used         (angle_used),
+    .angle_measured     (angle_measured),
     .ev_angle_stale     (ev_angle_stale),
     .sil_wr_req         (sil_wr_req),
     .sil_wr_line        (sil_wr_line),
@@ -257,6 +261,7 @@ module cherimoya_tvc #(
     .cfg_comp_enable      (cfg_comp_enable),
     .cfg_src_tiles_x      (cfg_src_tiles_x),
     .cfg_src_tiles_y      (cfg_src_tiles_y),
+    .angle_measured       (angle_measured),
     .coord_valid          (coord_valid),
     .coord_head           (coord_head),
     .coord_push           (coord_push),
@@ -267,7 +272,8 @@ module cherimoya_tvc #(
     .ev_long_frame        (ev_long_frame),
     .ev_early_frame_start (ev_early_frame_start),
     .ev_line_mismatch     (ev_line_mismatch),
-    .ev_tile_tlast_error  (ev_tile_tlast_error)
+    .ev_tile_tlast_error  (ev_tile_tlast_error),
+    .reset_copy_n         (reset_copy_n)
   );
 
   // SCAN OUTPUTS
diff --git a/rtl/coord_path.sv b/rtl/coord_path.sv
index 011c883..e8d5695 100644
--- a/rtl/coord_path.sv
+++ b/rtl/coord_path.sv
@@ -4,6 +4,7 @@ module coord_path #(
 ) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               reset_copy_n,      // registered copy of rst_n from the tile cache
   input  logic               scan_en,
   input  logic               cfg_comp_enable,
   input  logic               cfg_sil_copy,
@@ -20,6 +21,7 @@ module coord_path #(
   input  logic               angle_valid,
   input  logic               pass_done,
   output logic [9:0]         angle_used,
+  output logic               angle_measured,    // the frame in preparation was latched with angle_valid high
   output logic               ev_angle_stale,
   input  logic               sil_wr_req,
   input  logic [10:0]        sil_wr_line,
@@ -101,6 +103,16 @@ module coord_path #(
     end
   end
 
+  // A frame latched without a measured angle is passed through. The flag is cleared by a registered reset copy
+  // that has room under the fanout limit. The copy is released one cycle after rst_n, and a latch in that cycle
+  // loads 0 anyway, because the same reset clears angle_valid.
+  always_ff @(posedge clk) begin
+    if (!reset_copy_n)
+      angle_measured <= 1'b0;
+    else if (latch)
+      angle_measured <= angle_valid;
+  end
+
   // GEOMETRY LATCH
   logic [12:0] width;
   logic [10:0] height;
diff --git a/rtl/pixel_path.sv b/rtl/pixel_path.sv
index 934a9e7..d67fc8b 100644
--- a/rtl/pixel_path.sv
+++ b/rtl/pixel_path.sv
@@ -28,6 +28,7 @@ module pixel_path (
   input  logic         cfg_comp_enable,
   input  logic [5:0]   cfg_src_tiles_x,
   input  logic [9:0]   cfg_src_tiles_y,
+  input  logic         angle_measured,
 
   input  logic         coord_valid,
   input  logic [98:0]  coord_head,
@@ -40,7 +41,8 @@ module pixel_path (
   output logic         ev_long_frame,
   output logic         ev_early_frame_start,
   output logic         ev_line_mismatch,
-  output logic         ev_tile_tlast_error
+  output logic         ev_tile_tlast_error,
+  output logic         reset_copy_n
 );
 
   logic [5:0] reset_n;
@@ -78,6 +80,7 @@ module pixel_path (
     .veh_tuser            (veh_tuser),
     .veh_tready           (veh_tready_unit),
     .cfg_comp_enable      (cfg_comp_enable),
+    .angle_measured       (angle_measured),
     .coord_valid          (coord_valid),
     .coord_frame_start    (coord_head[98]),
     .coord_line_end       (coord_head[97]),
@@ -132,7 +135,8 @@ module pixel_path (
     .fill_bank           (fill_bank),
     .fill_addr           (fill_addr),
     .fill_data           (fill_data),
-    .ev_tile_tlast_error (ev_tile_tlast_error)
+    .ev_tile_tlast_error (ev_tile_tlast_error),
+    .reset_copy_n        (reset_copy_n)
   );
 
   // TILE BANKS
diff --git a/rtl/tile_cache.sv b/rtl/tile_cache.sv
index ba8332a..29d26a9 100644
--- a/rtl/tile_cache.sv
+++ b/rtl/tile_cache.sv
@@ -28,7 +28,8 @@ module tile_cache (
   output logic [7:0]   fill_addr,
   output logic [127:0] fill_data,
 
-  output logic         ev_tile_tlast_error
+  output logic         ev_tile_tlast_error,
+  output logic         reset_copy_n      // copy 0, also clears the angle flag of the coordinate path
 );
 
   localparam int GROUPS = 16;
@@ -41,6 +42,8 @@ module tile_cache (
     .reset_n (reset_n)
   );
 
+  assign reset_copy_n = reset_n[0];
+
   // LOOKAHEAD STAGE A
   logic        lookahead_wait;
   logic        accept;
diff --git a/rtl/veh_ingest.sv b/rtl/veh_ingest.sv
index 112c1a2..5b9d58e 100644
--- a/rtl/veh_ingest.sv
+++ b/rtl/veh_ingest.sv
@@ -11,6 +11,7 @@ module veh_ingest (
   output logic        veh_tready,
 
   input  logic        cfg_comp_enable,
+  input  logic        angle_measured,     // low: the frame is passed through with alpha 0
   input  logic        coord_valid,
   input  logic        coord_frame_start,
   input  logic        coord_line_end,
@@ -140,6 +141,13 @@ module veh_ingest (
   end
 
   // STAGE ONE SIDEBAND
+  // A frame latched without a measured angle is passed through. Its alpha is cleared here, behind the FIFO,
+  // because the tile cache requests tiles only for entries with a nonzero alpha, and the frame must keep its
+  // requests, fills and admission. One clear steers both alpha registers.
+  logic alpha_enable;
+
+  assign alpha_enable = use_coord & angle_measured;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       stage_valid <= 1'b0;
@@ -152,8 +160,8 @@ module veh_ingest (
     stage_vehicle <= head_data;
     stage_tlast <= head_tlast;
     stage_tuser <= head_tuser;
-    stage_alpha0 <= use_coord ? coord_alpha0 : 8'd0;
-    stage_alpha1 <= use_coord ? coord_alpha1 : 8'd0;
+    stage_alpha0 <= alpha_enable ? coord_alpha0 : 8'd0;
+    stage_alpha1 <= alpha_enable ? coord_alpha1 : 8'd0;
   end
 
   // FLUSH COPIES
diff --git a/tb/ahb_master.sv b/tb/ahb_master.sv
index c0ad0c9..748abf3 100644
--- a/tb/ahb_master.sv
+++ b/tb/ahb_master.sv
@@ -69,9 +69,12 @@ module ahb_master (
   // BLOCK WRITE DATA
   initial begin
     string test_name;
+    string vector_folder;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "frames";
-    $readmemh({"tb/vectors/", test_name, "/ahb.hex"}, block_data);
+    if (!$value$plusargs("vectors=%s", vector_folder))
+      vector_folder = "tb/vectors";
+    $readmemh({vector_folder, "/", test_name, "/ahb.hex"}, block_data);
   end
 
   // COMMAND QUEUE
diff --git a/tb/cherimoya_tvc_tb.sv b/tb/cherimoya_tvc_tb.sv
index 21237d4..bc7a488 100644
--- a/tb/cherimoya_tvc_tb.sv
+++ b/tb/cherimoya_tvc_tb.sv
@@ -44,6 +44,8 @@ module cherimoya_tvc_tb;
   localparam logic [31:0] OP_NOTE = 32'h51;
   localparam logic [31:0] OP_DMA_COUNT = 32'h52;
   localparam logic [31:0] OP_DMA_SOURCE_AT = 32'h54;
+  localparam logic [31:0] OP_PHASE_MARK = 32'h55;
+  localparam logic [31:0] OP_PHASE_ALIGN = 32'h56;
 
   // PROGRAM OPCODES, SOURCE IMAGES AND TILE TRAFFIC CHECKS
   localparam logic [31:0] OP_DMA_IMAGE = 32'h26;
@@ -287,7 +289,9 @@ module cherimoya_tvc_tb;
   );
 
   // VECTORS
+  // A copy of the project with its own vectors names their folder, which is read from the project's root.
   string       test_name;
+  string       vector_folder;
   logic [159:0] program_memory [0:PROGRAM_DEPTH-1];
   logic [97:0]  roi_memory [0:ROI_DEPTH-1];
   logic [61:0]  veh_memory [0:VEH_DEPTH-1];
@@ -297,10 +301,12 @@ module cherimoya_tvc_tb;
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "frames";
-    $readmemh({"tb/vectors/", test_name, "/program.hex"}, program_memory);
-    $readmemh({"tb/vectors/", test_name, "/roi.hex"}, roi_memory);
-    $readmemh({"tb/vectors/", test_name, "/veh.hex"}, veh_memory);
-    $readmemh({"tb/vectors/", test_name, "/out.hex"}, out_memory);
+    if (!$value$plusargs("vectors=%s", vector_folder))
+      vector_folder = "tb/vectors";
+    $readmemh({vector_folder, "/", test_name, "/program.hex"}, program_memory);
+    $readmemh({vector_folder, "/", test_name, "/roi.hex"}, roi_memory);
+    $readmemh({vector_folder, "/", test_name, "/veh.hex"}, veh_memory);
+    $readmemh({vector_folder, "/", test_name, "/out.hex"}, out_memory);
   end
 
   // FAILURE COUNT
@@ -629,6 +635,25 @@ module cherimoya_tvc_tb;
     treq_held <= treq_data;
   end
 
+  // CLOCK PHASE
+  // Both clocks repeat together after the least common multiple of their periods. Steps inserted between a mark
+  // and an align are padded to a whole number of those, so the steps after them keep the clock phases they had.
+  realtime phase_mark;
+
+  function automatic longint unsigned common_period_ps();
+    longint unsigned a;
+    longint unsigned b;
+    longint unsigned rest;
+    a = clk_high_ps + clk_low_ps;
+    b = 2500;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return (clk_high_ps + clk_low_ps) / a * 2500;
+  endfunction
+
   // RESET DRIVERS
   // rst_n is asynchronous at the pin, so it moves a fraction of a cycle after the clk edge.
   task automatic core_reset_set(logic value, int unsigned offset_ps);
@@ -1072,6 +1097,14 @@ module cherimoya_tvc_tb;
             $display("rate %0.3f output pixels per cycle over %0d beats, maximum latency %0d cycles",
                      real'(2 * measure_beats) / real'(measure_cycles), measure_beats, measure_latency_max);
         end
+        OP_PHASE_MARK:
+          phase_mark = $realtime;
+        OP_PHASE_ALIGN: begin
+          longint unsigned spent_ps;
+          spent_ps = longint'(($realtime - phase_mark) * 1000.0);
+          if (spent_ps % common_period_ps() != 0)
+            #((common_period_ps() - spent_ps % common_period_ps()) * 1ps);
+        end
         OP_WATCHDOG:
           watchdog_cycles = cycle + 64'(a);
         OP_NOTE:
diff --git a/tb/dma_model.sv b/tb/dma_model.sv
index db86c22..7187071 100644
--- a/tb/dma_model.sv
+++ b/tb/dma_model.sv
@@ -56,10 +56,13 @@ module dma_model (
 
   initial begin
     string test_name;
+    string vector_folder;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "frames";
-    $readmemh({"tb/vectors/", test_name, "/src.hex"}, source);
-    $readmemh({"tb/vectors/", test_name, "/treq.hex"}, expected_request);
+    if (!$value$plusargs("vectors=%s", vector_folder))
+      vector_folder = "tb/vectors";
+    $readmemh({vector_folder, "/", test_name, "/src.hex"}, source);
+    $readmemh({vector_folder, "/", test_name, "/treq.hex"}, expected_request);
     order_checking = 1'b0;
     order_next = 0;
     order_limit = 0;
diff --git a/tb/gen_vectors.py b/tb/gen_vectors.py
index fa4c101..4bd9bdc 100644
--- a/tb/gen_vectors.py
+++ b/tb/gen_vectors.py
@@ -56,6 +56,8 @@ OP_WATCHDOG = 0x50
 OP_NOTE = 0x51
 OP_DMA_COUNT = 0x52
 OP_DMA_SOURCE_AT = 0x54
+OP_PHASE_MARK = 0x55
+OP_PHASE_ALIGN = 0x56
 
 # PROGRAM OPCODES, SOURCE IMAGES AND TILE TRAFFIC CHECKS
 OP_DMA_IMAGE = 0x26
@@ -361,9 +363,35 @@ class Bench:
             self.load_silhouette(1024 * copy, lines)
 
     def enable(self, comp=1, track=0, sil_copy=0):
+        if comp and not self.device.angle_valid and self.case.get("flat_pass", True):
+            self.flat_pass()
         self.write(registers.CTRL, registers.pack_ctrl(comp, track, sil_copy), "enable")
         self.sync()
 
+    def flat_pass(self):
+        """Measure a flat ROI frame, so that the frames of the run are composited and not passed through.
+
+        A flat frame has no edge, so every score is 0 whatever the template store holds, and the angle is 0. The
+        frames then take the same matrix as with no angle. The frame is sent without gaps and draws nothing from
+        the run's random generator, and it is padded to a whole period of both clocks together, so the rest of the
+        run keeps its data and its clock phases.
+        """
+        k, _ = registers.unpack_roi_cfg(self.device.roi_cfg)
+        scene = flat_scene(k, 90)
+        self.op(OP_PHASE_MARK, comment="clock phase mark")
+        self.note("flat ROI frame before compositing")
+        self.write(registers.CTRL, registers.pack_ctrl(self.device.comp_enable, 1, self.device.sil_copy),
+                   "tracking on")
+        self.sync()
+        first = len(self.roi)
+        for data, tuser, tlast in tracking.roi_beats(scene):
+            self.roi.append(tuser << 97 | tlast << 96 | data)
+        self.op(OP_ROI_SEND, first, len(self.roi) - first, comment="flat ROI frame")
+        self.op(OP_ROI_WAIT, comment="ROI frame sent")
+        wait_for_angle(self, self.device.roi_angle(scene), "flat frame")
+        self.sync()
+        self.op(OP_PHASE_ALIGN, comment="clock phases as at the mark")
+
     # streams
 
     def roi_frame(self, frame, gap=0, comment=""):
@@ -391,6 +419,17 @@ class Bench:
         rows = vehicle_rows(self.random, width or frame["width"], height or frame["height"])
         return self.vehicle_stream(cherimoya_tvc.vehicle_beats(rows), gap, comment)
 
+    def require_passed_through(self, first, label):
+        """Every output beat from first on must equal its vehicle beat."""
+        if first == len(self.out) or self.out[first:] != self.veh[first:]:
+            raise ValueError("run %s: %s is not passed through" % (self.name, label))
+
+    def require_composited(self, first, label):
+        """Most output beats from first on must differ from their vehicle beats."""
+        changed = sum(out != veh for out, veh in zip(self.out[first:], self.veh[first:]))
+        if 2 * changed <= len(self.out) - first:
+            raise ValueError("run %s: %s changes %d of %d beats" % (self.name, label, changed, len(self.out) - first))
+
     def require_first_group(self, label):
         """The coming frame must read only the tiles of its first entry, which are filled in blanking.
 
@@ -1512,6 +1551,148 @@ def run_tracking(bench):
     bench.finish()
 
 
+# PASS-THROUGH
+
+def pass_through_frame(bench, label):
+    first = len(bench.out)
+    bench.vehicle_frame(comment=label)
+    bench.wait_out()
+    bench.require_passed_through(first, label)
+
+
+def stale_check(bench, stale):
+    """STATUS as the model has it, whose angle_stale bit must be set exactly when stale is true."""
+    _, value = bench.device.read(registers.STATUS)
+    if (value >> registers.STATUS_ANGLE_STALE & 1) != int(stale):
+        raise ValueError("run %s: model status 0x%x, angle_stale expected %d" % (bench.name, value, int(stale)))
+    bench.status_check()
+    bench.sync()
+
+
+def composited_frame(bench, label):
+    first = len(bench.out)
+    bench.vehicle_frame(comment=label)
+    bench.wait_out()
+    bench.require_composited(first, label)
+
+
+def restart_core(bench, offset=300):
+    """Core reset at its minimum length, then the registers again and compositing with tracking."""
+    bench.core_reset_pulse(CORE_RESET_MIN_CLK, offset)
+    bench.out_set()
+    bench.wait_hclk(CORE_SERVED_HCLK)
+    bench.write(registers.HSTATUS, 1, "clear")
+    frame = bench.case["frame"]
+    source = bench.case["source"]
+    tracking_case = bench.case["tracking"]
+    bench.configure(frame["width"], frame["height"], source["tiles_x"], source["tiles_y"], tracking_case["k"],
+                    tracking_case["threshold"])
+    bench.enable(comp=1, track=1)
+
+
+def scene_pass(bench, scene, label, wait=True):
+    """Send the ROI frame of the scene, stored once in roi.hex, and wait for its pass unless told not to."""
+    angle = bench.device.roi_angle(scene)
+    if bench.device.angle_valid and angle == bench.device.angle:
+        raise ValueError("run %s: %s gives the angle of the pass before, 0x%03x" % (bench.name, label, angle))
+    beats = tracking.roi_beats(scene)
+    if bench.scene_first is None:
+        bench.scene_first = len(bench.roi)
+        for data, tuser, tlast in beats:
+            bench.roi.append(tuser << 97 | tlast << 96 | data)
+    bench.note("%s, angle 0x%03x" % (label, angle))
+    bench.op(OP_ROI_SEND, bench.scene_first, len(beats), comment="ROI frame %s" % label)
+    bench.op(OP_ROI_WAIT, comment="ROI frame sent")
+    if wait:
+        wait_for_angle(bench, angle, label)
+    return angle
+
+
+def run_pass_through(bench):
+    """Frames latched without a measured angle are passed through: before the first pass, and after a core reset
+    in mid-frame until the next pass. The first frame latched after a pass is composited, also after compositing
+    is switched off and on. Last, a pass that ends one cycle before, in and one cycle after a frame-end latch."""
+    case = bench.case
+    frame = case["frame"]
+    scene = roi_frames(case)[0]
+    bench.scene_first = None
+    bench.start()
+    bench.standard_setup()
+    bench.enable(comp=1, track=1)
+
+    bench.note("frames before the first pass")
+    pass_through_frame(bench, "latched at the enable")
+    pass_through_frame(bench, "latched at the end of the frame before")
+    bench.read(registers.ANGLE_USED, "no angle latched")
+    stale_check(bench, True)
+
+    bench.note("first pass")
+    scene_pass(bench, scene, "first pass")
+    pass_through_frame(bench, "latched before the pass ended")
+    bench.read(registers.ANGLE_USED, "angle of the first pass")
+    composited_frame(bench, "first frame latched after the pass")
+    composited_frame(bench, "second frame latched after the pass")
+    stale_check(bench, True)
+
+    bench.note("compositing off and on after the pass")
+    bench.write(registers.CTRL, registers.pack_ctrl(0, 1, 0), "compositing off")
+    bench.sync()
+    pass_through_frame(bench, "compositing off")
+    bench.write(registers.CTRL, registers.pack_ctrl(1, 1, 0), "compositing on")
+    bench.sync()
+    composited_frame(bench, "latched at the enable after the pass")
+    stale_check(bench, True)
+
+    bench.note("core reset in mid-frame")
+    first, _ = bench.vehicle_frame(comment="cut by the reset")
+    bench.op(OP_VEH_WAIT_BEAT, first + case["reset_beat"], comment="reset point")
+    restart_core(bench, 217)
+    pass_through_frame(bench, "latched at the enable after the reset")
+    bench.wait_clk(case["min_blanking"])
+    bench.require_first_group("frame at the minimum blanking")
+    first = len(bench.out)
+    bench.op(OP_LATENCY_LIMIT, first, first + frame["width"] // 2 * frame["height"], LATENCY_LIMIT,
+             comment="latency limit over a passed frame, first beat included")
+    pass_through_frame(bench, "passed at the minimum blanking")
+    bench.op(OP_LATENCY_LIMIT, 0, 0, LATENCY_LIMIT, comment="limit off")
+    bench.read(registers.ANGLE_USED, "no angle after the reset")
+    scene_pass(bench, scene, "first pass after the reset")
+    pass_through_frame(bench, "latched before the pass ended")
+    composited_frame(bench, "first frame latched after the pass")
+    stale_check(bench, True)
+
+    # The pass of an ROI frame sent without gaps ends a fixed number of cycles after its last beat, and a vehicle
+    # beat offered after the frame's other beats are in is admitted a fixed time later. The case gives the delay
+    # from the ROI frame's end to that beat at which pass_done and the frame-end latch fall in the same cycle.
+    for shift, label in ((-1, "one cycle before"), (0, "in"), (1, "one cycle after")):
+        bench.note("pass ending %s the frame-end latch" % label)
+        restart_core(bench)
+        beats = cherimoya_tvc.vehicle_beats(vehicle_rows(bench.random, frame["width"], frame["height"]))
+        first, _ = bench.vehicle_stream(beats[:-1], comment="latched at the enable, all but the last beat")
+        bench.wait_vehicle()
+        stale_check(bench, True)
+        angle = scene_pass(bench, scene, "ending %s the latch" % label, wait=False)
+        bench.wait_clk(case["latch_delay"] - shift)
+        if shift < 0:
+            bench.device.pass_done(angle)
+        elif shift == 0:
+            bench.device.pass_done(angle, in_latch_cycle=True)
+        bench.vehicle_stream(beats[-1:], comment="last beat, frame-end latch")
+        if shift > 0:
+            bench.device.pass_done(angle)
+        bench.wait_out()
+        bench.require_passed_through(first, "frame latched at the enable")
+        bench.poll(registers.ANGLE, registers.pack_angle(angle, 1), 0x1_03FF, 64, "pass done")
+        bench.read(registers.ANGLE_USED, "angle latched at the frame end")
+        stale_check(bench, shift >= 0)
+        if shift > 0:
+            pass_through_frame(bench, "latched one cycle before the pass ended")
+        else:
+            composited_frame(bench, "latched with the pass")
+        stale_check(bench, shift < 0)
+    bench.finish()
+
+
 def move_bin0(bench, offset_u):
     """Rewrite the u offset of bin 0, which every untracked frame uses; it takes effect at the next latch."""
     words = matrix_words(dict(bench.case["warp"], offset_u=offset_u), 0)
@@ -1793,6 +1974,7 @@ def run_exact_points(bench):
     frame = case["frame"]
     bench.start()
     bench.standard_setup()
+    bench.flat_pass()
 
     # With a denominator of 1 - 3 * 2^-24 the reciprocal comes out as exactly 2^23, so every numerator that is
     # an odd multiple of 8 after the normalising shift lands exactly on a tie.
@@ -1999,6 +2181,7 @@ RUNS = {
     "peaks": run_peaks,
     "silhouette": run_silhouette,
     "tracking": run_tracking,
+    "pass_through": run_pass_through,
     "tile_errors": run_tile_errors,
     "source_change": run_source_change,
     "tile_cancel": run_tile_cancel,
diff --git a/tests/cases/tracking.json b/tests/cases/tracking.json
index 9582cdb..8f4fecd 100644
--- a/tests/cases/tracking.json
+++ b/tests/cases/tracking.json
@@ -62,5 +62,46 @@
   "min_blanking": 1161,
   "late_overlap": 400,
   "blanking": 64,
-  "watchdog": 300000
+  "watchdog": 300000,
+  "then": {
+    "kind": "pass_through",
+    "seed": 2222,
+    "keep_tables": true,
+    "flat_pass": false,
+    "frame": {
+      "width": 128,
+      "height": 8
+    },
+    "source": {
+      "tiles_x": 2,
+      "tiles_y": 2
+    },
+    "warp": {
+      "scale_u": "7/8",
+      "scale_v": "3/4",
+      "offset_u": "127",
+      "offset_v": "7",
+      "perspective_x": "1/4000",
+      "perspective_y": "-1/2000",
+      "bin_step_u": "1/16",
+      "bin_step_v": "1/16"
+    },
+    "silhouette": {
+      "left": "0.5",
+      "right": "126.5",
+      "feather": 4
+    },
+    "tracking": {
+      "k": 0,
+      "threshold": 300,
+      "noise": 4,
+      "roi_slopes": [
+        -25
+      ]
+    },
+    "reset_beat": 200,
+    "min_blanking": 1161,
+    "latch_delay": 296,
+    "watchdog": 200000
+  }
 }
