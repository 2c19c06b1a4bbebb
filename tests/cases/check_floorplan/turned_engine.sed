# The north-east engine placed as R0, like the north-west one, so its ports face the die edge
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- u_engine1 road_engine + [A-Z]* ( [0-9]* [0-9]* )\) FN ;/\1 N ;/
