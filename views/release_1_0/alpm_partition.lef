# Release 1.0's abstract of alpm_partition (commit 9aa0043), as written by the flow's abstract stage; the
# reference that the abstract check holds each later layout of alpm_partition to.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO alpm_partition
  FOREIGN alpm_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 81.648 BY 112.32 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 108 81.648 108.024 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.904 81.648 107.928 ;
    END
  END core_rst_n
  PIN lookup_op[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.808 81.648 107.832 ;
    END
  END lookup_op[0]
  PIN lookup_op[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.712 81.648 107.736 ;
    END
  END lookup_op[1]
  PIN lookup_plen[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.616 81.648 107.64 ;
    END
  END lookup_plen[0]
  PIN lookup_plen[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.52 81.648 107.544 ;
    END
  END lookup_plen[1]
  PIN lookup_plen[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.424 81.648 107.448 ;
    END
  END lookup_plen[2]
  PIN lookup_plen[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.328 81.648 107.352 ;
    END
  END lookup_plen[3]
  PIN lookup_row[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.232 81.648 107.256 ;
    END
  END lookup_row[0]
  PIN lookup_row[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.136 81.648 107.16 ;
    END
  END lookup_row[1]
  PIN lookup_row[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 107.04 81.648 107.064 ;
    END
  END lookup_row[2]
  PIN lookup_row[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.944 81.648 106.968 ;
    END
  END lookup_row[3]
  PIN lookup_row[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.848 81.648 106.872 ;
    END
  END lookup_row[4]
  PIN lookup_row[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.752 81.648 106.776 ;
    END
  END lookup_row[5]
  PIN lookup_row[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.656 81.648 106.68 ;
    END
  END lookup_row[6]
  PIN lookup_row[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.56 81.648 106.584 ;
    END
  END lookup_row[7]
  PIN lookup_suffix[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.464 81.648 106.488 ;
    END
  END lookup_suffix[0]
  PIN lookup_suffix[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.504 81.648 105.528 ;
    END
  END lookup_suffix[10]
  PIN lookup_suffix[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.408 81.648 105.432 ;
    END
  END lookup_suffix[11]
  PIN lookup_suffix[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.312 81.648 105.336 ;
    END
  END lookup_suffix[12]
  PIN lookup_suffix[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.216 81.648 105.24 ;
    END
  END lookup_suffix[13]
  PIN lookup_suffix[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.12 81.648 105.144 ;
    END
  END lookup_suffix[14]
  PIN lookup_suffix[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.024 81.648 105.048 ;
    END
  END lookup_suffix[15]
  PIN lookup_suffix[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.928 81.648 104.952 ;
    END
  END lookup_suffix[16]
  PIN lookup_suffix[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.832 81.648 104.856 ;
    END
  END lookup_suffix[17]
  PIN lookup_suffix[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.736 81.648 104.76 ;
    END
  END lookup_suffix[18]
  PIN lookup_suffix[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.64 81.648 104.664 ;
    END
  END lookup_suffix[19]
  PIN lookup_suffix[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.368 81.648 106.392 ;
    END
  END lookup_suffix[1]
  PIN lookup_suffix[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.544 81.648 104.568 ;
    END
  END lookup_suffix[20]
  PIN lookup_suffix[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.448 81.648 104.472 ;
    END
  END lookup_suffix[21]
  PIN lookup_suffix[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.272 81.648 106.296 ;
    END
  END lookup_suffix[2]
  PIN lookup_suffix[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.176 81.648 106.2 ;
    END
  END lookup_suffix[3]
  PIN lookup_suffix[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 106.08 81.648 106.104 ;
    END
  END lookup_suffix[4]
  PIN lookup_suffix[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.984 81.648 106.008 ;
    END
  END lookup_suffix[5]
  PIN lookup_suffix[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.888 81.648 105.912 ;
    END
  END lookup_suffix[6]
  PIN lookup_suffix[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.792 81.648 105.816 ;
    END
  END lookup_suffix[7]
  PIN lookup_suffix[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.696 81.648 105.72 ;
    END
  END lookup_suffix[8]
  PIN lookup_suffix[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 105.6 81.648 105.624 ;
    END
  END lookup_suffix[9]
  PIN lookup_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.352 81.648 104.376 ;
    END
  END lookup_valid
  PIN match_hit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.632 81.648 97.656 ;
    END
  END match_hit
  PIN match_lane[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.536 81.648 97.56 ;
    END
  END match_lane[0]
  PIN match_lane[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.44 81.648 97.464 ;
    END
  END match_lane[1]
  PIN match_lane[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.344 81.648 97.368 ;
    END
  END match_lane[2]
  PIN match_length[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.248 81.648 97.272 ;
    END
  END match_length[0]
  PIN match_length[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.152 81.648 97.176 ;
    END
  END match_length[1]
  PIN match_length[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.056 81.648 97.08 ;
    END
  END match_length[2]
  PIN match_length[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.96 81.648 96.984 ;
    END
  END match_length[3]
  PIN match_length[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.864 81.648 96.888 ;
    END
  END match_length[4]
  PIN match_length[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.768 81.648 96.792 ;
    END
  END match_length[5]
  PIN match_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.672 81.648 96.696 ;
    END
  END match_valid
  PIN readback_beat[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.576 81.648 96.6 ;
    END
  END readback_beat[0]
  PIN readback_beat[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.48 81.648 96.504 ;
    END
  END readback_beat[1]
  PIN readback_beat[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.384 81.648 96.408 ;
    END
  END readback_beat[2]
  PIN readback_beat[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.288 81.648 96.312 ;
    END
  END readback_beat[3]
  PIN readback_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.192 81.648 96.216 ;
    END
  END readback_data[0]
  PIN readback_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.232 81.648 95.256 ;
    END
  END readback_data[10]
  PIN readback_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.136 81.648 95.16 ;
    END
  END readback_data[11]
  PIN readback_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.04 81.648 95.064 ;
    END
  END readback_data[12]
  PIN readback_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.944 81.648 94.968 ;
    END
  END readback_data[13]
  PIN readback_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.848 81.648 94.872 ;
    END
  END readback_data[14]
  PIN readback_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.752 81.648 94.776 ;
    END
  END readback_data[15]
  PIN readback_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.656 81.648 94.68 ;
    END
  END readback_data[16]
  PIN readback_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.56 81.648 94.584 ;
    END
  END readback_data[17]
  PIN readback_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.464 81.648 94.488 ;
    END
  END readback_data[18]
  PIN readback_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.368 81.648 94.392 ;
    END
  END readback_data[19]
  PIN readback_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96.096 81.648 96.12 ;
    END
  END readback_data[1]
  PIN readback_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.272 81.648 94.296 ;
    END
  END readback_data[20]
  PIN readback_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.176 81.648 94.2 ;
    END
  END readback_data[21]
  PIN readback_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 94.08 81.648 94.104 ;
    END
  END readback_data[22]
  PIN readback_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.984 81.648 94.008 ;
    END
  END readback_data[23]
  PIN readback_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.888 81.648 93.912 ;
    END
  END readback_data[24]
  PIN readback_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.792 81.648 93.816 ;
    END
  END readback_data[25]
  PIN readback_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.696 81.648 93.72 ;
    END
  END readback_data[26]
  PIN readback_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.6 81.648 93.624 ;
    END
  END readback_data[27]
  PIN readback_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.504 81.648 93.528 ;
    END
  END readback_data[28]
  PIN readback_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.408 81.648 93.432 ;
    END
  END readback_data[29]
  PIN readback_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 96 81.648 96.024 ;
    END
  END readback_data[2]
  PIN readback_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.312 81.648 93.336 ;
    END
  END readback_data[30]
  PIN readback_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.216 81.648 93.24 ;
    END
  END readback_data[31]
  PIN readback_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.12 81.648 93.144 ;
    END
  END readback_data[32]
  PIN readback_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 93.024 81.648 93.048 ;
    END
  END readback_data[33]
  PIN readback_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.928 81.648 92.952 ;
    END
  END readback_data[34]
  PIN readback_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.832 81.648 92.856 ;
    END
  END readback_data[35]
  PIN readback_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.736 81.648 92.76 ;
    END
  END readback_data[36]
  PIN readback_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.64 81.648 92.664 ;
    END
  END readback_data[37]
  PIN readback_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.544 81.648 92.568 ;
    END
  END readback_data[38]
  PIN readback_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.448 81.648 92.472 ;
    END
  END readback_data[39]
  PIN readback_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.904 81.648 95.928 ;
    END
  END readback_data[3]
  PIN readback_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.352 81.648 92.376 ;
    END
  END readback_data[40]
  PIN readback_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.256 81.648 92.28 ;
    END
  END readback_data[41]
  PIN readback_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.16 81.648 92.184 ;
    END
  END readback_data[42]
  PIN readback_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 92.064 81.648 92.088 ;
    END
  END readback_data[43]
  PIN readback_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.968 81.648 91.992 ;
    END
  END readback_data[44]
  PIN readback_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.872 81.648 91.896 ;
    END
  END readback_data[45]
  PIN readback_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.776 81.648 91.8 ;
    END
  END readback_data[46]
  PIN readback_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.68 81.648 91.704 ;
    END
  END readback_data[47]
  PIN readback_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.584 81.648 91.608 ;
    END
  END readback_data[48]
  PIN readback_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.488 81.648 91.512 ;
    END
  END readback_data[49]
  PIN readback_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.808 81.648 95.832 ;
    END
  END readback_data[4]
  PIN readback_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.392 81.648 91.416 ;
    END
  END readback_data[50]
  PIN readback_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.296 81.648 91.32 ;
    END
  END readback_data[51]
  PIN readback_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.2 81.648 91.224 ;
    END
  END readback_data[52]
  PIN readback_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.104 81.648 91.128 ;
    END
  END readback_data[53]
  PIN readback_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 91.008 81.648 91.032 ;
    END
  END readback_data[54]
  PIN readback_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.912 81.648 90.936 ;
    END
  END readback_data[55]
  PIN readback_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.816 81.648 90.84 ;
    END
  END readback_data[56]
  PIN readback_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.72 81.648 90.744 ;
    END
  END readback_data[57]
  PIN readback_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.624 81.648 90.648 ;
    END
  END readback_data[58]
  PIN readback_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.528 81.648 90.552 ;
    END
  END readback_data[59]
  PIN readback_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.712 81.648 95.736 ;
    END
  END readback_data[5]
  PIN readback_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.432 81.648 90.456 ;
    END
  END readback_data[60]
  PIN readback_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.336 81.648 90.36 ;
    END
  END readback_data[61]
  PIN readback_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.24 81.648 90.264 ;
    END
  END readback_data[62]
  PIN readback_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.144 81.648 90.168 ;
    END
  END readback_data[63]
  PIN readback_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.616 81.648 95.64 ;
    END
  END readback_data[6]
  PIN readback_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.52 81.648 95.544 ;
    END
  END readback_data[7]
  PIN readback_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.424 81.648 95.448 ;
    END
  END readback_data[8]
  PIN readback_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 95.328 81.648 95.352 ;
    END
  END readback_data[9]
  PIN readback_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 90.048 81.648 90.072 ;
    END
  END readback_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.952 81.648 89.976 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.856 81.648 89.88 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.76 81.648 89.784 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.664 81.648 89.688 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.568 81.648 89.592 ;
    END
  END scan_in[3]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.472 81.648 89.496 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.376 81.648 89.4 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.28 81.648 89.304 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.184 81.648 89.208 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 89.088 81.648 89.112 ;
    END
  END scan_out[3]
  PIN update_beat[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.256 81.648 104.28 ;
    END
  END update_beat[0]
  PIN update_beat[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.16 81.648 104.184 ;
    END
  END update_beat[1]
  PIN update_beat[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 104.064 81.648 104.088 ;
    END
  END update_beat[2]
  PIN update_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.968 81.648 103.992 ;
    END
  END update_data[0]
  PIN update_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.008 81.648 103.032 ;
    END
  END update_data[10]
  PIN update_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.912 81.648 102.936 ;
    END
  END update_data[11]
  PIN update_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.816 81.648 102.84 ;
    END
  END update_data[12]
  PIN update_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.72 81.648 102.744 ;
    END
  END update_data[13]
  PIN update_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.624 81.648 102.648 ;
    END
  END update_data[14]
  PIN update_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.528 81.648 102.552 ;
    END
  END update_data[15]
  PIN update_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.432 81.648 102.456 ;
    END
  END update_data[16]
  PIN update_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.336 81.648 102.36 ;
    END
  END update_data[17]
  PIN update_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.24 81.648 102.264 ;
    END
  END update_data[18]
  PIN update_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.144 81.648 102.168 ;
    END
  END update_data[19]
  PIN update_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.872 81.648 103.896 ;
    END
  END update_data[1]
  PIN update_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 102.048 81.648 102.072 ;
    END
  END update_data[20]
  PIN update_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.952 81.648 101.976 ;
    END
  END update_data[21]
  PIN update_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.856 81.648 101.88 ;
    END
  END update_data[22]
  PIN update_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.76 81.648 101.784 ;
    END
  END update_data[23]
  PIN update_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.664 81.648 101.688 ;
    END
  END update_data[24]
  PIN update_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.568 81.648 101.592 ;
    END
  END update_data[25]
  PIN update_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.472 81.648 101.496 ;
    END
  END update_data[26]
  PIN update_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.376 81.648 101.4 ;
    END
  END update_data[27]
  PIN update_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.28 81.648 101.304 ;
    END
  END update_data[28]
  PIN update_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.184 81.648 101.208 ;
    END
  END update_data[29]
  PIN update_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.776 81.648 103.8 ;
    END
  END update_data[2]
  PIN update_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 101.088 81.648 101.112 ;
    END
  END update_data[30]
  PIN update_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.992 81.648 101.016 ;
    END
  END update_data[31]
  PIN update_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.896 81.648 100.92 ;
    END
  END update_data[32]
  PIN update_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.8 81.648 100.824 ;
    END
  END update_data[33]
  PIN update_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.704 81.648 100.728 ;
    END
  END update_data[34]
  PIN update_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.608 81.648 100.632 ;
    END
  END update_data[35]
  PIN update_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.512 81.648 100.536 ;
    END
  END update_data[36]
  PIN update_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.416 81.648 100.44 ;
    END
  END update_data[37]
  PIN update_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.32 81.648 100.344 ;
    END
  END update_data[38]
  PIN update_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.224 81.648 100.248 ;
    END
  END update_data[39]
  PIN update_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.68 81.648 103.704 ;
    END
  END update_data[3]
  PIN update_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.128 81.648 100.152 ;
    END
  END update_data[40]
  PIN update_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 100.032 81.648 100.056 ;
    END
  END update_data[41]
  PIN update_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.936 81.648 99.96 ;
    END
  END update_data[42]
  PIN update_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.84 81.648 99.864 ;
    END
  END update_data[43]
  PIN update_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.744 81.648 99.768 ;
    END
  END update_data[44]
  PIN update_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.648 81.648 99.672 ;
    END
  END update_data[45]
  PIN update_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.552 81.648 99.576 ;
    END
  END update_data[46]
  PIN update_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.456 81.648 99.48 ;
    END
  END update_data[47]
  PIN update_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.36 81.648 99.384 ;
    END
  END update_data[48]
  PIN update_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.264 81.648 99.288 ;
    END
  END update_data[49]
  PIN update_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.584 81.648 103.608 ;
    END
  END update_data[4]
  PIN update_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.168 81.648 99.192 ;
    END
  END update_data[50]
  PIN update_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 99.072 81.648 99.096 ;
    END
  END update_data[51]
  PIN update_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.976 81.648 99 ;
    END
  END update_data[52]
  PIN update_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.88 81.648 98.904 ;
    END
  END update_data[53]
  PIN update_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.784 81.648 98.808 ;
    END
  END update_data[54]
  PIN update_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.688 81.648 98.712 ;
    END
  END update_data[55]
  PIN update_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.592 81.648 98.616 ;
    END
  END update_data[56]
  PIN update_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.496 81.648 98.52 ;
    END
  END update_data[57]
  PIN update_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.4 81.648 98.424 ;
    END
  END update_data[58]
  PIN update_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.304 81.648 98.328 ;
    END
  END update_data[59]
  PIN update_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.488 81.648 103.512 ;
    END
  END update_data[5]
  PIN update_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.208 81.648 98.232 ;
    END
  END update_data[60]
  PIN update_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.112 81.648 98.136 ;
    END
  END update_data[61]
  PIN update_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 98.016 81.648 98.04 ;
    END
  END update_data[62]
  PIN update_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.92 81.648 97.944 ;
    END
  END update_data[63]
  PIN update_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.392 81.648 103.416 ;
    END
  END update_data[6]
  PIN update_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.296 81.648 103.32 ;
    END
  END update_data[7]
  PIN update_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.2 81.648 103.224 ;
    END
  END update_data[8]
  PIN update_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 103.104 81.648 103.128 ;
    END
  END update_data[9]
  PIN update_op
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.824 81.648 97.848 ;
    END
  END update_op
  PIN update_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  81.456 97.728 81.648 97.752 ;
    END
  END update_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 107.856 79.488 108.144 ;
        RECT  2.16 103.536 79.488 103.824 ;
        RECT  2.16 99.216 79.488 99.504 ;
        RECT  2.16 94.896 79.488 95.184 ;
        RECT  2.16 90.576 79.488 90.864 ;
        RECT  2.16 86.256 79.488 86.544 ;
        RECT  2.16 81.936 79.488 82.224 ;
        RECT  2.16 77.616 79.488 77.904 ;
        RECT  2.16 73.296 79.488 73.584 ;
        RECT  2.16 68.976 79.488 69.264 ;
        RECT  2.16 64.656 79.488 64.944 ;
        RECT  2.16 60.336 79.488 60.624 ;
        RECT  2.16 56.016 79.488 56.304 ;
        RECT  2.16 51.696 79.488 51.984 ;
        RECT  2.16 47.376 79.488 47.664 ;
        RECT  2.16 43.056 79.488 43.344 ;
        RECT  2.16 38.736 79.488 39.024 ;
        RECT  2.16 34.416 79.488 34.704 ;
        RECT  2.16 30.096 79.488 30.384 ;
        RECT  2.16 25.776 79.488 26.064 ;
        RECT  2.16 21.456 79.488 21.744 ;
        RECT  2.16 17.136 79.488 17.424 ;
        RECT  2.16 12.816 79.488 13.104 ;
        RECT  2.16 8.496 79.488 8.784 ;
        RECT  2.16 4.176 79.488 4.464 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.16 110.016 79.488 110.304 ;
        RECT  2.16 105.696 79.488 105.984 ;
        RECT  2.16 101.376 79.488 101.664 ;
        RECT  2.16 97.056 79.488 97.344 ;
        RECT  2.16 92.736 79.488 93.024 ;
        RECT  2.16 88.416 79.488 88.704 ;
        RECT  2.16 84.096 79.488 84.384 ;
        RECT  2.16 79.776 79.488 80.064 ;
        RECT  2.16 75.456 79.488 75.744 ;
        RECT  2.16 71.136 79.488 71.424 ;
        RECT  2.16 66.816 79.488 67.104 ;
        RECT  2.16 62.496 79.488 62.784 ;
        RECT  2.16 58.176 79.488 58.464 ;
        RECT  2.16 53.856 79.488 54.144 ;
        RECT  2.16 49.536 79.488 49.824 ;
        RECT  2.16 45.216 79.488 45.504 ;
        RECT  2.16 40.896 79.488 41.184 ;
        RECT  2.16 36.576 79.488 36.864 ;
        RECT  2.16 32.256 79.488 32.544 ;
        RECT  2.16 27.936 79.488 28.224 ;
        RECT  2.16 23.616 79.488 23.904 ;
        RECT  2.16 19.296 79.488 19.584 ;
        RECT  2.16 14.976 79.488 15.264 ;
        RECT  2.16 10.656 79.488 10.944 ;
        RECT  2.16 6.336 79.488 6.624 ;
        RECT  2.16 2.016 79.488 2.304 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 81.648 112.32 ;
    LAYER LVTP ;
     RECT  0 0 81.648 112.32 ;
    LAYER RVTN ;
     RECT  0 0 81.648 112.32 ;
    LAYER RVTP ;
     RECT  0 0 81.648 112.32 ;
    LAYER SLVTN ;
     RECT  0 0 81.648 112.32 ;
    LAYER SLVTP ;
     RECT  0 0 81.648 112.32 ;
    LAYER M1 ;
     RECT  0 0 81.648 112.32 ;
    LAYER M2 ;
     RECT  0 0 81.648 112.32 ;
    LAYER M3 ;
     RECT  0 0 81.648 112.32 ;
    LAYER M4 ;
     RECT  0 0 81.648 112.32 ;
    LAYER M5 ;
     RECT  0 0 81.648 112.32 ;
    LAYER M6 ;
     RECT  0 0 81.648 112.32 ;
  END
END alpm_partition
END LIBRARY
