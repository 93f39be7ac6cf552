# ======================================================================
# memlist_withdrawn.sed : memory list naming the withdrawn shape
# ======================================================================
# file:   memlist.txt
# expect: MISS memlist: the withdrawn shape
/^RM_IHPSG13_1P_256x32_c2_bm_bist  / a RM_IHPSG13_1P_1024x64_c2_bm_bist  1P     1024   64    784.48    336.46
