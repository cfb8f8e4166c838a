--- a/rtl/wgu_control.sv
+++ b/rtl/wgu_control.sv
@@ -24,6 +24,7 @@
   input  logic              pass_grant,
   output logic              pass_end,
   input  logic              load_error,
+  input  logic              busy_column_load,
 
   output logic [10:0]       sequence_rows,
 
@@ -94,6 +95,7 @@
   logic              load_error_bit;
   logic              pass_error_bit;
   logic              command_error_bit;
+  logic              busy_load_bit;
   logic              command_error;
   logic [NLANES-1:0] overflow_bits;
   logic [NLANES-1:0] invalid_bits;
@@ -102,6 +104,7 @@
   logic              clear_load_error;
   logic              clear_pass_error;
   logic              clear_command_error;
+  logic              clear_busy_load;
   logic [NLANES-1:0] clear_overflow;
   logic [NLANES-1:0] clear_invalid;
   logic [NLANES-1:0] clear_inexact;
@@ -302,6 +305,7 @@
   assign clear_load_error    = status_write && write_word[2];
   assign clear_pass_error    = status_write && write_word[3];
   assign clear_command_error = status_write && write_word[4];
+  assign clear_busy_load     = status_write && write_word[5];
   assign clear_overflow      = {NLANES{status_write}} & write_word[8  +: NLANES];
   assign clear_invalid       = {NLANES{status_write}} & write_word[16 +: NLANES];
   assign clear_inexact       = {NLANES{status_write}} & write_word[24 +: NLANES];
@@ -312,6 +316,7 @@
       load_error_bit    <= 1'b0;
       pass_error_bit    <= 1'b0;
       command_error_bit <= 1'b0;
+      busy_load_bit     <= 1'b0;
       overflow_bits     <= '0;
       invalid_bits      <= '0;
       inexact_bits      <= '0;
@@ -320,6 +325,7 @@
       load_error_bit    <= load_error_q  || (load_error_bit    && !clear_load_error);
       pass_error_bit    <= clamp_any_q   || (pass_error_bit    && !clear_pass_error);
       command_error_bit <= command_error || (command_error_bit && !clear_command_error);
+      busy_load_bit     <= busy_column_load || (busy_load_bit && !clear_busy_load);
       overflow_bits     <= overflow_q    | (overflow_bits      & ~clear_overflow);
       invalid_bits      <= invalid_q     | (invalid_bits       & ~clear_invalid);
       inexact_bits      <= inexact_q     | (inexact_bits       & ~clear_inexact);
@@ -333,6 +339,7 @@
     status_word[2]              = load_error_bit;
     status_word[3]              = pass_error_bit;
     status_word[4]              = command_error_bit;
+    status_word[5]              = busy_load_bit;
     status_word[8  +: NLANES]   = overflow_bits;
     status_word[16 +: NLANES]   = invalid_bits;
     status_word[24 +: NLANES]   = inexact_bits;
--- a/rtl/wgu_load_decoder.sv
+++ b/rtl/wgu_load_decoder.sv
@@ -23,6 +23,7 @@
   output logic                  pass_grant,
   input  logic                  pass_end,
   output logic                  load_error,
+  (* keep *) output logic       busy_column_load,
 
   output logic                  pointer_valid,
   output logic [2:0]            pointer_lane,
@@ -315,7 +316,6 @@
 
   // Activation header taken during a pass into that pass's column buffer.
   // The A1 status bit needs this term kept apart from the wider hold.
-  (* keep *) logic busy_column_load;
   assign busy_column_load = is_header && head_in_pass && (header_kind == 4'(KIND_COLUMN))
                          && (header_buffer == pass_column_buffer_q);
 
--- a/rtl/wgu_top.sv
+++ b/rtl/wgu_top.sv
@@ -66,6 +66,7 @@
   logic                     pass_grant;
   logic                     pass_end;
   logic                     load_error;
+  logic                     busy_column_load;
   logic [10:0]              sequence_rows;
   logic                     drain_start;
   logic [10:0]              drain_beats;
@@ -229,6 +230,7 @@
     .pass_grant         (pass_grant),
     .pass_end           (pass_end),
     .load_error         (load_error),
+    .busy_column_load   (busy_column_load),
     .sequence_rows      (sequence_rows),
     .drain_start        (drain_start),
     .drain_beats        (drain_beats),
@@ -267,6 +269,7 @@
     .pass_grant          (pass_grant),
     .pass_end            (pass_end),
     .load_error          (load_error),
+    .busy_column_load    (busy_column_load),
     .pointer_valid       (pointer_valid),
     .pointer_lane        (pointer_lane),
     .pointer_word        (pointer_word),
