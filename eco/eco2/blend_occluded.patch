--- a/design.json
+++ b/design.json
@@ -40,15 +40,15 @@
       "+test=workload",
       "+test=gaps +seed=1",
       "+test=levels +seed=2",
-      "+test=reset_header",
+      "+test=reset_header+blend_reset",
       "+test=reset_frame",
       "+test=reset_traffic",
       "+test=sizes",
       "+test=edges",
       "+test=malformed+header_wait",
-      "+test=extremes",
+      "+test=extremes+blend_frames",
       "+test=large",
-      "+test=pressure"
+      "+test=pressure+blend_queue"
     ]
   },
   "spec": "doc/specification.rst",
diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -18,7 +18,8 @@
 
 This interface is that of releases 1.1, 1.2 and 2.0, at both speed grades.
 Release 1.0 has no frame parameters tile and drops every TDEST 6 tile
-(section 4.5).
+(section 4.5). Release 2.2 adds the header bit ``blend_occluded``
+(section 4.1), which earlier releases ignore as a reserved bit.
 
 2 Ports
 =======
@@ -117,20 +118,22 @@
 The fields of beat 0 of the header are given in the following table. Reserved
 bits must be zero and are ignored.
 
-==========  ================  =============================================
-Bits        Field             Meaning
-==========  ================  =============================================
-31:0        ``start``         start code, 32'h4844_5246
-39:32       ``width``         W, blocks per row, 2 to 240
-47:40       ``height``        H, block rows, 2 to 135
-48          ``current_long``  1 when the current frame is the long exposure
-67:56       ``ratio``         exposure ratio g, U4.8
-79:72       ``lambda``        cost weight of the vector length, U8
-86:80       ``threshold``     consistency threshold, U7
-103:88      ``pending``       current blocks of earlier frames still to come
-112:104     ``table[14]``     blend weight, U1.8
-121:113     ``table[15]``     blend weight, U1.8
-==========  ================  =============================================
+==========  ==================  =============================================
+Bits        Field               Meaning
+==========  ==================  =============================================
+31:0        ``start``           start code, 32'h4844_5246
+39:32       ``width``           W, blocks per row, 2 to 240
+47:40       ``height``          H, block rows, 2 to 135
+48          ``current_long``    1 when the current frame is the long exposure
+49          ``blend_occluded``  1 when the occluded blocks of the frame are
+                                blended like every other block (release 2.2)
+67:56       ``ratio``           exposure ratio g, U4.8
+79:72       ``lambda``          cost weight of the vector length, U8
+86:80       ``threshold``       consistency threshold, U7
+103:88      ``pending``         current blocks of earlier frames still to come
+112:104     ``table[14]``       blend weight, U1.8
+121:113     ``table[15]``       blend weight, U1.8
+==========  ==================  =============================================
 
 Beat 1 carries ``table[i]`` in bits 9i + 8 to 9i for i = 0 to 13. A blend
 weight above 256 is stored as 256. ``pending`` is the number of current blocks
diff -ru a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -139,6 +139,12 @@
 largest output of either path is 1,048,064, so the saturation never acts with
 legal inputs, and it is kept to hold the rule.
 
+When the header's ``blend_occluded`` bit is set (Dowagiac-HDR Interface,
+section 4.1), every block of that frame is merged as if it were not occluded,
+by the blend above with the weight table. The vector filter still flags the
+block, and only the merge ignores the flag. With the bit clear the output is
+that of release 2.1, beat for beat.
+
 The levels are subtracted because the short exposure is multiplied by g, so
 a pedestal left in the codes is scaled with it and the output offset moves
 with the blend weight. With a pedestal of 64 codes, g = 8.0 (2,048) and a
@@ -252,6 +258,29 @@
 total                               98
 ==================================  ====  =====  ============  =====================
 
+3.5 Blend flag
+--------------
+
+The ``blend_occluded`` bit of header beat 0 travels with its frame in the
+same way as ``current_long``. The demultiplexer loads it into
+``header_blend`` with the other header fields, and the merge writes it into
+``queue_blend[queue_tail]`` on ``header_valid``, so it passes the header
+queue with up to three frames in flight. The first stage of the merge
+selects ``current_blend`` from ``queue_head`` and registers
+``occluded_1 = pixel_occluded & ~current_blend``. The registers are given
+in the following table.
+
+======================  ====  =====  ============  =====================
+Register                Bits  Clock  Reset         Unit
+======================  ====  =====  ============  =====================
+``header_blend``        1     clk    synchronous   ``hdr_stream_demux``
+``queue_blend[0..2]``   3     clk    synchronous   ``hdr_merge``
+======================  ====  =====  ============  =====================
+
+Both take their load enable in logic rather than from a clock gate, because
+release 2.2 builds them from spare flops of release 2.1's layout (section
+11), which hang on the ungated clock tree.
+
 4 Memories
 ==========
 
@@ -341,6 +370,7 @@
 ``header_width``            8      W
 ``header_height``           8      H
 ``header_long``             1      ``current_long``
+``header_blend``            1      ``blend_occluded``
 ``header_ratio``            12     g, U4.8
 ``header_lambda``           8      lambda
 ``header_threshold``        7      consistency threshold
diff -ru a/model/NOTES.rst b/model/NOTES.rst
--- a/model/NOTES.rst
+++ b/model/NOTES.rst
@@ -78,8 +78,10 @@
 The TDEST of a tile is that of its first beat. A tile of TDEST 1 to 5 is taken
 as soon as its nominal count of beats is in, and the beats after it are
 dropped up to TLAST. A header is checked for its start code on beat 0 and for W
-and H when beat 1 is in. Reserved header bits that are set are ignored (the
-malformed case has such a header).
+and H when beat 1 is in. Reserved header bits that are set are ignored (frames 2
+and 3 of the blend_frames case have such headers). Bit 49 is
+``blend_occluded`` from release 2.2. The third header of the malformed case
+sets it, and its frame has no occluded block, so the case is unchanged.
 
 Tiles are given to frames in the order in which the headers were accepted: a
 luma strip goes to the oldest frame whose luma strips of that neighbour are not
diff -ru a/model/hdr_model.py b/model/hdr_model.py
--- a/model/hdr_model.py
+++ b/model/hdr_model.py
@@ -175,10 +175,11 @@
 class Header:
     def __init__(self, width, height, current_long, ratio=1024, lambda_=4,
                  threshold=3, table=None, pending=0, start=START_CODE,
-                 reserved=(0, 0)):
+                 reserved=(0, 0), blend_occluded=0):
         self.width = width
         self.height = height
         self.current_long = current_long
+        self.blend_occluded = blend_occluded
         self.ratio = ratio
         self.lambda_ = lambda_
         self.threshold = threshold
@@ -192,6 +193,7 @@
                  | (self.width & 0xFF) << 32
                  | (self.height & 0xFF) << 40
                  | (self.current_long & 1) << 48
+                 | (self.blend_occluded & 1) << 49
                  | (self.ratio & 0xFFF) << 56
                  | (self.lambda_ & 0xFF) << 72
                  | (self.threshold & 0x7F) << 80
@@ -210,6 +212,7 @@
         return cls(width=(word0 >> 32) & 0xFF,
                    height=(word0 >> 40) & 0xFF,
                    current_long=(word0 >> 48) & 1,
+                   blend_occluded=(word0 >> 49) & 1,
                    ratio=(word0 >> 56) & 0xFFF,
                    lambda_=(word0 >> 72) & 0xFF,
                    threshold=(word0 >> 80) & 0x7F,
@@ -584,6 +587,7 @@
         self.params_open = False
         self.frames = []
         self.dropped = []
+        self.blended_blocks = 0
 
     # Tile parsing
 
@@ -735,6 +739,11 @@
         windows = [[sum((strip[y] for strip in frame.raw[neighbour][base:base + 3]), [])
                     for y in range(28)] for neighbour in range(2)]
         current = frame.current[block]
+
+        # With blend_occluded set, an occluded block takes the blend path
+        occluded_block = motion['occluded'] and not header.blend_occluded
+        if motion['occluded'] and header.blend_occluded:
+            self.blended_blocks += 1
         pixels = []
         for v in range(16):
             for u in range(16):
@@ -742,7 +751,7 @@
                 next_ = windows[1][v + 6 + 2 * half_y][u + 16 + 2 * half_x]
                 pixels.append(merge_pixel(current[v][u], interpolate(previous, next_),
                                           header.current_long, header.ratio,
-                                          header.table, motion['occluded'],
+                                          header.table, occluded_block,
                                           frame.black_current, frame.black_neighbour))
         return pixels
 
@@ -814,6 +823,7 @@
         for index, frame in enumerate(model.frames):
             header = frame.header
             print(f'frame {index}: {header.width} x {header.height} long {header.current_long} '
+                  f'blend {header.blend_occluded} '
                   f'ratio {header.ratio} lambda {header.lambda_} threshold {header.threshold} '
                   f'pending {header.pending} levels {frame.black_current} {frame.black_neighbour}')
             for block, motion in enumerate(frame.motion):
diff -ru a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -578,6 +578,62 @@
             'needs': {'header_wait': 4, 'wait_params': 4}}
 
 
+# =====================================================================
+# Occluded blocks blended (ECO 2)
+# =====================================================================
+
+# Every reserved bit of header beat 0 but bit 49 (blend_occluded), and the
+# two of beat 1
+RESERVED_BEAT0 = (0x3F << 50 | 0xF << 68 | 1 << 87 | 0x3F << 122)
+RESERVED_BEAT1 = 3 << 126
+
+
+def flagged(frames, flags, reserved=()):
+    for index, frame in enumerate(frames):
+        frame.header.blend_occluded = flags[index]
+        if index in reserved:
+            frame.header.reserved = (RESERVED_BEAT0, RESERVED_BEAT1)
+    return frames
+
+
+def case_blend_frames():
+    # Long and short current frames, with and without levels, and the other
+    # reserved bits set in frames 2 (flag clear) and 3 (flag set). The
+    # objects move farther than the search reaches, so their blocks are
+    # occluded.
+    scene = Scene(181, pan=[(4, 2), (-3, 1), (5, -2)],
+                  objects=[MovingObject(680, 8, 0, 30, 40, (2, 9)),
+                           MovingObject(681, 40, 8, 20, 20, (-20, 1))])
+    frames = sequence(scene, [(4, 3)] * 6, table=BLEND_TABLE)
+    frames[4].levels = (64, 72)
+    frames[5].levels = (300, 200)
+    return {'frames': flagged(frames, [1, 1, 0, 1, 0, 1], reserved=(2, 3)), 'blended': True}
+
+
+def case_blend_queue():
+    # Frames of 2 x 2 blocks under long output stalls, as in the pressure
+    # case, so that three frames are in flight, with the flag alternating
+    scene = Scene(191, pan=[(8, 3), (-6, 2), (7, -4)],
+                  objects=[MovingObject(690, 4, -40, 16, 60, (1, 9))])
+    frames = sequence(scene, [(2, 2)] * 8, table=BLEND_TABLE)
+    return {'frames': flagged(frames, [1, 0] * 4), 'blended': True,
+            'needs': {'three_frames': 4}}
+
+
+def case_blend_reset():
+    # The flag is set in frames 0 and 1 and clear after the reset, which
+    # falls just ahead of the header of frame 2 (a new size, so that every
+    # pixel tile before it is in). Frames 0 and 1 leave in full first.
+    scene = Scene(201, pan=[(5, 2), (-4, 1)],
+                  objects=[MovingObject(700, 6, -20, 30, 50, (1, 8))])
+    frames = sequence(scene, [(3, 2), (3, 2), (4, 2), (4, 2)], table=BLEND_TABLE)
+    tiles = model.source_tiles(flagged(frames, [1, 1, 0, 0]))
+    header = next(position for position, tile in enumerate(tiles) if tile.note == ('header', 2))
+    _, starts = model.flatten(tiles)
+    return {'frames': frames, 'tiles': tiles, 'reset_after': starts[header] - 1, 'drain': True,
+            'blended': True}
+
+
 CASES = {
     'workload': case_workload,
     'gaps': case_gaps,
@@ -592,6 +648,9 @@
     'pressure': case_pressure,
     'levels': case_levels,
     'header_wait': case_header_wait,
+    'blend_frames': case_blend_frames,
+    'blend_queue': case_blend_queue,
+    'blend_reset': case_blend_reset,
 }
 
 
@@ -625,11 +684,15 @@
     # A drained reset waits for the frames before it to leave in full, so
     # those beats must be exactly the output of the beats before the reset.
     drain = None
+    blended = (after or whole_model).blended_blocks
     if spec.get('drain'):
-        before, _ = model.run_model(beats[:reset_after + 1])
+        before, before_model = model.run_model(beats[:reset_after + 1])
         drain = len(before)
         if not drain or whole[:drain] != before:
             raise model.ModelError(f'{name}: the frames before the reset do not end in full')
+        blended += before_model.blended_blocks
+    if spec.get('blended') and not blended:
+        raise model.ModelError(f'{name}: no occluded block is merged with blend_occluded set')
 
     # The levels that the block model took, frame by frame
     if 'levels' in spec:
@@ -671,6 +734,8 @@
             handle.write(f'drain {drain}\n')
         for corner, count in spec.get('needs', {}).items():
             handle.write(f'need {corner} {count}\n')
+        if blended:
+            handle.write(f'blended {blended}\n')
 
     blocks = len(outputs) // model.BLOCK_BEATS
     expected_blocks = sum(frame.blocks for frame in frames)
@@ -678,6 +743,8 @@
         raise model.ModelError(f'{name}: {blocks} blocks out of {expected_blocks}')
     size = sum(os.path.getsize(os.path.join(path, item)) for item in os.listdir(path))
     note = f', reset after beat {reset_after}, prefix {len(prefix)}' if reset_after >= 0 else ''
+    if blended:
+        note += f', {blended} occluded blocks blended'
     print(f'{name:14s} {len(beats):6d} beats in  {len(outputs):6d} out  '
           f'{blocks:4d} blocks  {len(frames):2d} frames  {len(params):2d} levels  '
           f'{size // 1024:5d} KiB{note}')
diff -ru a/rtl/dowagiac_hdr.sv b/rtl/dowagiac_hdr.sv
--- a/rtl/dowagiac_hdr.sv
+++ b/rtl/dowagiac_hdr.sv
@@ -72,6 +72,7 @@
   logic [7:0]   header_width;
   logic [7:0]   header_height;
   logic         header_long;
+  logic         header_blend;
   logic [11:0]  header_ratio;
   logic [7:0]   header_lambda;
   logic [6:0]   header_threshold;
@@ -132,6 +133,7 @@
     .header_width           (header_width),
     .header_height          (header_height),
     .header_long            (header_long),
+    .header_blend           (header_blend),
     .header_ratio           (header_ratio),
     .header_lambda          (header_lambda),
     .header_threshold       (header_threshold),
@@ -240,6 +242,7 @@
     .merge_busy             (merge_busy),
     .header_valid           (header_valid),
     .header_long            (header_long),
+    .header_blend           (header_blend),
     .header_ratio           (header_ratio),
     .header_table           (header_table),
     .params_valid           (params_valid),
diff -ru a/rtl/hdr_merge.sv b/rtl/hdr_merge.sv
--- a/rtl/hdr_merge.sv
+++ b/rtl/hdr_merge.sv
@@ -17,6 +17,7 @@
 
   input  logic         header_valid,
   input  logic         header_long,
+  input  logic         header_blend,
   input  logic [11:0]  header_ratio,
   input  logic [143:0] header_table,
 
@@ -46,6 +47,7 @@
   // ==========================================================================
 
   logic         queue_long [3];
+  logic         queue_blend [3];
   logic [11:0]  queue_ratio [3];
   logic [143:0] queue_table [3];
   logic [11:0]  queue_black_current [3];
@@ -88,6 +90,18 @@
     end
   end
 
+  // The blend flags load in logic, without a clock gate, as the spare
+  // flops that hold them.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      for (int i = 0; i < 3; i++) begin
+        queue_blend[i] <= 1'b0;
+      end
+    end else if (header_valid) begin
+      queue_blend[queue_tail] <= header_blend;
+    end
+  end
+
   // The levels are queue fields on clk as well. The pixel clock has no edge
   // while the pixel path is idle, which is when a header and its parameters
   // tile usually arrive. The parameters tile follows its header by at least
@@ -138,6 +152,7 @@
 
   // Weight lookup
   logic        current_long;
+  logic        current_blend;
   logic [11:0] ratio;
   logic [11:0] long_pixel;
   logic [11:0] short_pixel;
@@ -149,6 +164,7 @@
   logic [11:0] interp_level;
 
   assign current_long = (queue_head == 2'd2) ? queue_long[2] : (queue_head == 2'd1) ? queue_long[1] : queue_long[0];
+  assign current_blend = (queue_head == 2'd2) ? queue_blend[2] : (queue_head == 2'd1) ? queue_blend[1] : queue_blend[0];
   assign ratio = (queue_head == 2'd2) ? queue_ratio[2] : (queue_head == 2'd1) ? queue_ratio[1] : queue_ratio[0];
   assign long_pixel = current_long ? pixel_current : pixel_interp;
   assign short_pixel = current_long ? pixel_interp : pixel_current;
@@ -176,7 +192,7 @@
       ratio_1 <= ratio;
       weight_1 <= weight;
       complement_1 <= 9'd256 - weight;
-      occluded_1 <= pixel_occluded;
+      occluded_1 <= pixel_occluded & ~current_blend;
       current_long_1 <= current_long;
     end
   end
diff -ru a/rtl/hdr_stream_demux.sv b/rtl/hdr_stream_demux.sv
--- a/rtl/hdr_stream_demux.sv
+++ b/rtl/hdr_stream_demux.sv
@@ -29,6 +29,7 @@
   output logic [7:0]   header_width,
   output logic [7:0]   header_height,
   output logic         header_long,
+  output logic         header_blend,
   output logic [11:0]  header_ratio,
   output logic [7:0]   header_lambda,
   output logic [6:0]   header_threshold,
@@ -274,6 +275,16 @@
     end
   end
 
+  // Bit 49 was reserved before ECO 2. Its register takes a synchronous
+  // reset and a load enable in logic, as the spare flop that holds it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      header_blend <= 1'b0;
+    end else if (pop & header_first) begin
+      header_blend <= head_data[49];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (pop & header_first) begin
       header_width <= head_data[39:32];
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -35,16 +35,22 @@
 ``+test=workload``                  full      four frames of 8 x 3 blocks, ``block_cycles``
 ``+test=gaps +seed=1``              heavy     two frames under gaps and stalls
 ``+test=levels +seed=2``            heavy     black levels, a drained reset, level queue pops
-``+test=reset_header``              full      reset at a header, resynchronisation
+``+test=reset_header+blend_reset``  full      reset at a header, resynchronisation, then
+                                              ``blend_occluded`` set up to a drained reset
+                                              and clear after it
 ``+test=reset_frame``               full      reset inside a frame
 ``+test=reset_traffic``             light     reset inside a frame under traffic
 ``+test=sizes``                     full      size changes between frames
 ``+test=edges``                     light     search limits, near and exact ties
 ``+test=malformed+header_wait``     light,    tiles that break section 4, then the header
                                     pressure  wait (section 5)
-``+test=extremes``                  full      clipped pixels, extreme ratios and weights
+``+test=extremes+blend_frames``     full      clipped pixels, extreme ratios and weights,
+                                              then ``blend_occluded`` in frames with
+                                              occluded blocks and the other reserved bits
 ``+test=large``                     full      240 x 2 and 2 x 135 blocks, vector ring wrap
-``+test=pressure``                  pressure  2 x 2 frames under long output stalls
+``+test=pressure+blend_queue``      pressure  2 x 2 frames under long output stalls,
+                                              then ``blend_occluded`` alternating with
+                                              three frames in flight
 ==================================  ========  ==================================================
 
 3 Case files
@@ -69,7 +75,9 @@
 The optional lines of case.txt are ``drain N``, which holds the reset until
 the first N prefix beats have left and needs N to end a frame, and
 ``need CORNER N``, which fails the run when the corner (section 4) is
-counted fewer than N times.
+counted fewer than N times, and ``blended N``, the number of occluded blocks
+that the model merged with ``blend_occluded`` set. The bench prints that
+number and does not check it, because it reads only the ports.
 
 4 Corners
 =========
@@ -105,6 +113,15 @@
 16 cycles right after beat 1, and counts a parameters tile that is taken
 right after such a header. The ``header_wait`` case needs four of each.
 
+4.3 Three frames in flight
+--------------------------
+
+The bench counts a header whose beat 1 is taken while the frame two before
+it has more than a block and two beats still to send. The merge, its output
+queue and the port hold less than a block, so that frame is still in the
+merge's header queue when the new header is written, and the queue holds
+three frames. The ``blend_queue`` case needs four.
+
 5 Robustness case ``header_wait``
 =================================
 
diff -ru a/tb/hdr_tb.sv b/tb/hdr_tb.sv
--- a/tb/hdr_tb.sv
+++ b/tb/hdr_tb.sv
@@ -184,6 +184,12 @@
   int need_level_pop    = 0;
   int need_header_wait  = 0;
   int need_wait_params  = 0;
+  int need_three_frames = 0;
+
+  // Occluded blocks that the model merged with blend_occluded set, as
+  // case.txt gives them. The bench reads only the ports and cannot count
+  // them itself.
+  int blended_blocks    = 0;
 
   // Parameters tiles that the model takes, by input beat, with the newest
   // frame of the same run whose pixel tiles all come before the tile
@@ -268,12 +274,19 @@
         report($sformatf("%s/case.txt: unreadable line '%s'", folder, line));
       end else begin
         case (corner)
-          "level_pop":   need_level_pop   = value;
-          "header_wait": need_header_wait = value;
-          "wait_params": need_wait_params = value;
-          default:       report($sformatf("%s/case.txt: no corner named %s", folder, corner));
+          "level_pop":    need_level_pop    = value;
+          "header_wait":  need_header_wait  = value;
+          "wait_params":  need_wait_params  = value;
+          "three_frames": need_three_frames = value;
+          default:        report($sformatf("%s/case.txt: no corner named %s", folder, corner));
         endcase
       end
+    end else if (word == "blended") begin
+      if ($sscanf(line, "blended %d", value) != 1 || value < 0) begin
+        report($sformatf("%s/case.txt: unreadable line '%s'", folder, line));
+      end else begin
+        blended_blocks = value;
+      end
     end else begin
       report($sformatf("%s/case.txt: unreadable line '%s'", folder, line));
     end
@@ -500,6 +513,14 @@
   int header_waits    = 0;
   int wait_params     = 0;
 
+  // Header whose beat 1 is taken while the frame two before it has more
+  // than a block and two beats still to send. The merge, its output queue
+  // and the port hold less than a block, so that frame's last pixel has not
+  // reached the merge, and its header queue holds three frames once the new
+  // header is written a cycle later.
+  int headers_taken   = 0;
+  int three_frames    = 0;
+
   // A parameters tile is held while an earlier frame, whose pixel tiles are
   // all in, is still leaving, and is sent so that its level write meets
   // that frame's pop. The span from the aim beat to the last beat is taken
@@ -590,8 +611,9 @@
   endtask
 
   task automatic report_corners();
-    $display("hdr_tb: corners: level write with a pop %0d (%0d parameters tiles, %0d held, %0d frame ends timed), header waits %0d, parameters tiles after a wait %0d",
-             level_pops, params_taken, aims, pops_timed, header_waits, wait_params);
+    $display("hdr_tb: corners: level write with a pop %0d (%0d parameters tiles, %0d held, %0d frame ends timed), header waits %0d, parameters tiles after a wait %0d, headers with three frames in flight %0d",
+             level_pops, params_taken, aims, pops_timed, header_waits, wait_params, three_frames);
+    $display("hdr_tb: blend: %0d occluded blocks merged with blend_occluded set", blended_blocks);
     if (level_pops < need_level_pop) begin
       report($sformatf("cover: %0d level writes with a pop, %0d needed", level_pops, need_level_pop));
     end
@@ -601,6 +623,9 @@
     if (wait_params < need_wait_params) begin
       report($sformatf("cover: %0d parameters tiles after a header wait, %0d needed", wait_params, need_wait_params));
     end
+    if (three_frames < need_three_frames) begin
+      report($sformatf("cover: %0d headers with three frames in flight, %0d needed", three_frames, need_three_frames));
+    end
   endtask
 
   // ==========================================================================
@@ -656,6 +681,7 @@
     tile_open     = 1'b0;
     hold_check    = 1'b0;
     header_stage  = 0;
+    headers_taken = 0;
     aim_frame     = -1;
     aim_release   = -1;
     ready_until   = -1;
@@ -676,6 +702,11 @@
     if (header_stage == 1) begin
       header_stage   = 2;
       header_refused = 0;
+      if (output_phase == OUTPUT_MAIN && headers_taken >= 2 && headers_taken - 2 < main_frame_first.size()
+          && frame_last(main_frame_first, headers_taken - 2, expected.size()) - main_seen > BEATS_PER_BLOCK + 2) begin
+        three_frames++;
+      end
+      headers_taken++;
     end
     if (tile_start) begin
       if (params_mark && header_waited) begin
@@ -927,6 +958,8 @@
     need_level_pop   = 0;
     need_header_wait = 0;
     need_wait_params = 0;
+    need_three_frames = 0;
+    blended_blocks    = 0;
 
     source_valid  = 1'b0;
     next_beat     = 0;
@@ -954,6 +987,8 @@
     header_waited  = 1'b0;
     header_waits   = 0;
     wait_params    = 0;
+    headers_taken  = 0;
+    three_frames   = 0;
     aim_frame      = -1;
     aim_release    = -1;
     ready_until    = -1;
@@ -969,7 +1004,8 @@
     test_name = name;
     case (test_name)
       "gaps", "levels":        traffic = TRAFFIC_HEAVY;
-      "pressure", "header_wait": traffic = TRAFFIC_PRESSURE;
+      "pressure", "header_wait",
+      "blend_queue":           traffic = TRAFFIC_PRESSURE;
       "edges", "malformed",
       "reset_traffic":         traffic = TRAFFIC_LIGHT;
       default:                 traffic = TRAFFIC_FULL;
