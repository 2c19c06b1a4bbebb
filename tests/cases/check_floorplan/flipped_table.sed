# The pattern table turned so that its pins face the die edge instead of the engine's logic
/^COMPONENTS/,/^END COMPONENTS/s/^\( *- [^ ]* RM_IHPSG13_1P_256x64_c2_bm_bist + [A-Z]* ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
