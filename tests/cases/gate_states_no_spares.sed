# a top without the spare cells of release 1.2, as an ECO of an older release
/^ [A-Za-z0-9]*_ASAP7_75t_[RL] spare_/,/);$/d
