# an antenna statement, which the check does not read, inside PIN trn_done
/^  PIN trn_done$/,/^  END trn_done$/{
/^    USE SIGNAL ;$/a\
    ANTENNADIFFAREA 0.0252 LAYER M5 ;
}
