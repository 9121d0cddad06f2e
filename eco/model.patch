diff -ruN a/model/ordering.m b/model/ordering.m
--- a/model/ordering.m
+++ b/model/ordering.m
@@ -165,6 +165,12 @@
   end;
 end;
 
+-- requests carry the attribute as well, which must give them no right
+function carries_relaxed(kind : kind_t) : boolean;
+begin
+  return kind = KIND_NONPOSTED | kind = KIND_RELAXED_COMPLETION;
+end;
+
 function relaxed_releasable(destination : destination_t; group : group_t; index : position_t) : boolean;
 begin
   alias e : queue[destination][group].slot[index] do
@@ -257,7 +263,8 @@
   for a : age_t do
     if a < h.age then
       if ghost[a].destination = h.destination then
-        if ghost[a].class = POSTED & h.class != POSTED & !relaxed_release then
+        if ghost[a].class = POSTED & h.class != POSTED
+           & !(relaxed_release & h.class = COMPLETION & h.relaxed) then
           error "passed an earlier posted write";
         end;
         if group_of(ghost[a].class) = group_of(h.class) then
@@ -301,7 +308,7 @@
   alias f : flight[flight_count] do
     f.header.destination := destination;
     f.header.class := class_of(kind);
-    f.header.relaxed := kind = KIND_RELAXED_COMPLETION;
+    f.header.relaxed := carries_relaxed(kind);
     f.header.age := ghost_count;
     f.entry := entry;
     f.decided := false;
@@ -309,7 +316,7 @@
   flight_count := flight_count + 1;
   ghost[ghost_count].destination := destination;
   ghost[ghost_count].class := class_of(kind);
-  ghost[ghost_count].relaxed := kind = KIND_RELAXED_COMPLETION;
+  ghost[ghost_count].relaxed := carries_relaxed(kind);
   ghost_count := ghost_count + 1;
 end;
 
@@ -627,7 +634,7 @@
 
 -- relaxed-ordering enable
 
--- the enable is toggled only while a relaxed completion is inside and is
+-- the enable is toggled only while a header with the attribute is inside and is
 -- cleared when the last one has left, to keep its value out of every other
 -- state
 
