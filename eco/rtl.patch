# -----------------------------------------------------------------------------
# rtl.patch : release 1.1 changes of the group's discriminator and fitter
# -----------------------------------------------------------------------------
--- rtl/brambling_group.sv
+++ rtl/brambling_group.sv
@@ -90,6 +90,7 @@
   logic [3:0][7:0]         record_fraction;
   logic [3:0][12:0]        record_amplitude;
   logic [3:0][3:0]         record_peak;
+  logic [3:0]              record_tied;
   logic [3:0]              record_overrange;
 
   logic                    queue_full;
@@ -271,6 +272,7 @@
       .record_fraction  (record_fraction[c]),
       .record_amplitude (record_amplitude[c]),
       .record_peak      (record_peak[c]),
+      .record_tied      (record_tied[c]),
       .record_overrange (record_overrange[c])
     );
   end
@@ -321,6 +323,7 @@
     .record_fraction  (record_fraction),
     .record_amplitude (record_amplitude),
     .record_peak      (record_peak),
+    .record_tied      (record_tied),
     .record_overrange (record_overrange),
     .halt             (smp_halt),
     .horizon_valid    (smp_horizon_valid),
--- rtl/cfd_channel.sv
+++ rtl/cfd_channel.sv
@@ -28,6 +28,7 @@
   output logic [7:0]  record_fraction,
   output logic [12:0] record_amplitude,
   output logic [3:0]  record_peak,
+  output logic        record_tied,
   output logic        record_overrange
 );
 
@@ -48,6 +49,8 @@
   logic signed [18:0] cfd;
   logic signed [18:0] cfd_previous;
   logic               rising;
+  logic               above;
+  logic               leading_edge;
   logic               crossing;
   logic               emit;
 
@@ -59,6 +62,9 @@
   logic               larger;
   logic [12:0]        best_next;
   logic [2:0]         offset_next;
+  logic               best_tied;
+  logic               tied_next;
+  logic               peak_tied;
 
   logic               zero_after;
   logic [7:0]         fraction;
@@ -97,7 +103,13 @@
     end
   end
 
-  assign rising   = $signed(restored) >= $signed({1'b0, threshold}) && $signed(history[1]) < $signed({1'b0, threshold});
+  // A pulse that rides on the tail of the one before keeps the level above
+  // the threshold, so a positive CFD signal arms the channel again. It is
+  // taken as a level, so that a lobe that began during the peak search of
+  // the pulse before still arms the channel once that search ends.
+  assign above        = $signed(restored) >= $signed({1'b0, threshold});
+  assign leading_edge = cfd > 19'sd0;
+  assign rising       = above && ($signed(history[1]) < $signed({1'b0, threshold}) || leading_edge);
   assign crossing = cfd_previous > 19'sd0 && cfd <= 19'sd0;
 
   // ---------------------------------------------------------------------------
@@ -168,10 +180,15 @@
   assign best_next   = larger ? restored : best;
   assign offset_next = larger ? peak_step + 3'd1 : best_offset;
 
+  // The sample right after the best one is equal to it: the peak lies
+  // midway, and the fraction decides which of the two is taken.
+  assign tied_next   = larger ? 1'b0 : best_tied || (restored == best && best_offset == peak_step);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       best           <= '0;
       best_offset    <= '0;
+      best_tied      <= 1'b0;
       peak_overrange <= 1'b0;
       dividend       <= '0;
       divisor        <= '0;
@@ -182,6 +199,7 @@
       if (active && state == ARMED && crossing) begin
         best           <= restored;
         best_offset    <= '0;
+        best_tied      <= 1'b0;
         peak_overrange <= overrange;
         dividend       <= 18'(cfd_previous);
         divisor        <= 19'(cfd_previous - cfd);
@@ -190,6 +208,7 @@
       end else if (state == PEAK) begin
         best           <= best_next;
         best_offset    <= offset_next;
+        best_tied      <= tied_next;
         peak_overrange <= peak_overrange | overrange;
       end
     end
@@ -214,7 +233,10 @@
 
   // The record is taken with the last searched sample, n + 7, so T is the
   // count less 8 (less 7 when b = 0). It is offered two cycles later, when
-  // the last fraction that the shared divider can owe has arrived.
+  // the last fraction that the shared divider can owe has arrived. Of two
+  // tied samples the fitter takes the later when the fraction is below one
+  // half, since the phase's template then stands nearer to it. The queuing
+  // rule keeps the first, which the window before finds as pile-up.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       emit_delay       <= '0;
@@ -224,6 +246,7 @@
       record_amplitude <= '0;
       record_peak      <= '0;
       record_overrange <= 1'b0;
+      peak_tied        <= 1'b0;
     end else begin
       emit_delay   <= {emit_delay[0], emit};
       record_valid <= emit_delay[1];
@@ -231,6 +254,7 @@
         record_trigger   <= count - (zero_after ? 32'd7 : 32'd8);
         record_amplitude <= best_next;
         record_peak      <= {1'b0, offset_next} + {3'd0, !zero_after};
+        peak_tied        <= tied_next;
         record_overrange <= peak_overrange | overrange;
       end
       if (emit_delay[1]) begin
@@ -239,4 +263,6 @@
     end
   end
 
+  assign record_tied = peak_tied && !record_fraction[7];
+
 endmodule
--- rtl/fitter.sv
+++ rtl/fitter.sv
@@ -50,6 +50,12 @@
   localparam logic [6:0] DECIDE_PHASE = 7'(WINDOW + 7);
   localparam logic [6:0] LAST_PHASE   = 7'(WINDOW + 8);
 
+  // Phase of a pulse found as pile-up. It centres the template on the peak
+  // sample, so the correction spans half a sample either way. A peak sample
+  // equal to the one after it lies midway, where phase 7 stands.
+  localparam logic [2:0] PILEUP_PHASE      = 3'd4;
+  localparam logic [2:0] PILEUP_TIED_PHASE = 3'd7;
+
   // The residual store closes the loop from the updated residual back to the
   // next iteration's read, one iteration period of WINDOW + 9 cycles, of
   // which four cycles are pipeline registers.
@@ -133,11 +139,13 @@
   // peak search
   logic               candidate_valid;
   logic signed [15:0] candidate_value;
+  logic               candidate_tied;
   logic               best_update;
   logic               best_clk;
   logic               best_valid;
   logic signed [15:0] best_value;
   logic [6:0]         best_index;
+  logic               best_tied;
 
   // slope accumulation
   logic signed [23:0] mac_low;
@@ -212,7 +220,7 @@
           iteration       <= iteration + 2'd1;
           pulse_position  <= best_index;
           pulse_amplitude <= best_value;
-          pulse_phase     <= '0;
+          pulse_phase     <= best_tied ? PILEUP_TIED_PHASE : PILEUP_PHASE;
         end
       end
     end
@@ -396,6 +404,7 @@
 
   always_ff @(posedge clk) begin
     candidate_value <= store[0];
+    candidate_tied  <= store[0] == updated;
   end
 
   // running best, one compare and select per cycle
@@ -423,6 +432,13 @@
     best_index <= phase - FIRST_PEAK;
   end
 
+  // on the ungated clock, whose leaves have room for it
+  always_ff @(posedge clk) begin
+    if (best_update) begin
+      best_tied <= candidate_tied;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Slope accumulation
   // ---------------------------------------------------------------------------
--- rtl/trigger_arbiter.sv
+++ rtl/trigger_arbiter.sv
@@ -13,6 +13,7 @@
   input  logic [3:0][7:0]  record_fraction,
   input  logic [3:0][12:0] record_amplitude,
   input  logic [3:0][3:0]  record_peak,
+  input  logic [3:0]       record_tied,
   input  logic [3:0]       record_overrange,
 
   input  logic             halt,
@@ -58,6 +59,7 @@
   logic               suppress;
   logic               drop;
   logic [6:0]         no_report;
+  logic [3:0]         fitted_peak;
 
   logic [3:0]         lost_count;
 
@@ -198,6 +200,10 @@
     end
   end
 
+  // The fitter starts pulse 0 on the later of two tied samples where the
+  // channel says so, while the rule above keeps the earlier one.
+  assign fitted_peak = record_peak[channel] + 4'(record_tied[channel]);
+
   // Window start before the count load
   // While near_start is high, every record emitted after the load has
   // T - START between -8 and +18, so six bits of the difference give its sign.
@@ -214,7 +220,7 @@
     record_trigger[channel],
     record_fraction[channel],
     record_amplitude[channel],
-    record_peak[channel],
+    fitted_peak,
     record_overrange[channel],
     no_report
   };
