--- a/tb/bsd_tb.sv
+++ b/tb/bsd_tb.sv
@@ -64,6 +64,7 @@
   logic [63:0]  gather_expected [0:GATHER_DEPTH-1];
   logic [55:0]  word_expected [0:WORD_DEPTH-1];
   string        test_name;
+  string        case_folder = "tests/cases";
   real          period_ns = 1.25;
 
   // run state
@@ -150,6 +151,7 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    void'($value$plusargs("cases=%s", case_folder));
     void'($value$plusargs("period_ns=%f", period_ns));
     verbose = $test$plusargs("verbose");
     forever begin
@@ -766,7 +768,7 @@
     int lost;
     string folder;
     #0;
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {case_folder, "/", test_name, "/"};
     $readmemh({folder, "stimulus.hex"}, stimulus);
     $readmemh({folder, "gather.hex"}, gather_expected);
     $readmemh({folder, "transcript.hex"}, word_expected);
