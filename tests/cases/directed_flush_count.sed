# a request in the pin register at edge F is counted nowhere
s/^\(  assign request_counted = request_valid & ~request_drop\);$/\1 \& ~flush_active;/
s/^\(      ev_train_dropped <= request_valid & request_drop\);$/\1 \& ~flush_active;/
