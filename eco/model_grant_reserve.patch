--- a/model/protocol.m
+++ b/model/protocol.m
@@ -1,10 +1,12 @@
 const
   SLICES : 2;
-  SLOTS : 2;
+  SLOTS : 4;
   TAGS : 2;
   SEQS : 4;
   QUEUE : 2;
-  OVER : SLOTS + 1;
+  RESERVE : 2;
+  LARGEST : SLOTS - RESERVE;
+  OVER : LARGEST + 1;
 
   -- the upstream sends the first reservation after a core reset only once
   -- every beat of an older wave has been sent
@@ -18,6 +20,14 @@
   -- with nothing outstanding
   MALFORMED_OPENS_ENTRY : true;
 
+  -- a head is granted only when every targeted slice has its count and the
+  -- reserve free
+  RESERVE_RULE : true;
+
+  -- a count above SLOTS - RESERVE is malformed, since no slice can hold it
+  -- with the reserve free
+  COUNT_LIMIT_RULE : true;
+
 type
   slice_t : scalarset(SLICES);
   slot_t : scalarset(SLOTS);
@@ -117,7 +127,8 @@
 begin
   alias r : queue[queue_len] do
     r.seq := s;
-    r.malformed := c = 0 | c > SLOTS | !(exists i : slice_t do m[i] end);
+    r.malformed := c = 0 | c > (COUNT_LIMIT_RULE ? LARGEST : SLOTS)
+      | !(exists i : slice_t do m[i] end);
     if !r.malformed then
       r.mask := m;
       r.count := c;
@@ -154,6 +165,11 @@
   return m;
 end;
 
+function reserve_needed() : 0..RESERVE;
+begin
+  return RESERVE_RULE ? RESERVE : 0;
+end;
+
 function answer(r : reservation_t) : answer_t;
 begin
   if has_expected & r.seq != expected then
@@ -166,7 +182,7 @@
     return ERR_FORM;
   end;
   for i : slice_t do
-    if r.mask[i] & free_count[i] < r.count then
+    if r.mask[i] & free_count[i] < r.count + reserve_needed() then
       return WAIT;
     end;
   end;
@@ -287,14 +303,14 @@
     reserve(one_slice(j), 1);
   end;
 
-  rule "reserve a whole slice"
+  rule "reserve the largest count"
     may_reserve()
   ==>
   begin
-    reserve(one_slice(j), SLOTS);
+    reserve(one_slice(j), LARGEST);
   end;
 
-  rule "reserve a count above SLOTS"
+  rule "reserve a count above the largest"
     may_reserve()
   ==>
   begin
@@ -363,6 +379,7 @@
       for i : slice_t do
         if r.mask[i] then
           free_count[i] := free_count[i] - r.count;
+          assert free_count[i] >= RESERVE "grant leaves less than the reserve free";
           tracker[t].outstanding := tracker[t].outstanding + r.count;
           tracker[t].count[i] := r.count;
           to_send[r.seq][i] := r.count;
@@ -584,6 +601,13 @@
   head_right() & !queue[0].malformed & !tracker[tag_of(queue[0].seq)].open
   & answer(queue[0]) = WAIT;
 
+cover "reservation waits for the reserve"
+  head_right() & !queue[0].malformed & !tracker[tag_of(queue[0].seq)].open
+  & (exists i : slice_t do
+       queue[0].mask[i] & free_count[i] >= queue[0].count
+       & free_count[i] < queue[0].count + RESERVE
+     end);
+
 cover "reservation waits for its tracker entry"
   head_right() & tracker[tag_of(queue[0].seq)].open;
 
--- a/model/model.mk
+++ b/model/model.mk
@@ -59,3 +59,12 @@
 	$(call model_run,pipeline-readout-bypass,pipeline,READOUT_BYPASS,new head read from a next pointer not yet written)
 	$(call model_run,pipeline-free-bypass,pipeline,FREE_BYPASS,new head read from a next pointer not yet written)
 	$(call model_run,pipeline-grant-and-credit,pipeline,GRANT_AND_CREDIT,top count matches the free list)
+
+# the protocol model of the ECO revision, with the grant reserve
+.PHONY: model-eco
+model-eco:
+	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
+	@mkdir -p $(MODEL_BUILD)
+	$(call model_run,protocol-eco,protocol,,)
+	$(call model_run,protocol-eco-no-reserve,protocol,RESERVE_RULE,grant leaves less than the reserve free)
+	$(call model_run,protocol-eco-count-limit,protocol,COUNT_LIMIT_RULE,deadlock)
