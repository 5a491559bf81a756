# enabling the second level leaves a stopped bank's gate shut
s/^\(                  | flush_busy | train_active\[b\]\) | l2_rise\[b\];$/\1;/
