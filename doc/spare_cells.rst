.. Written by scripts/spare_list.py from build/compact/final/smd_slice.def

.. csv-table:: Spare cells in 18 clusters
   :header: "cluster", "instance", "master", "x_um", "y_um", "orientation"

   "0_1", "spare_0_1_inv", "INVx2_ASAP7_75t_L", "14.958", "47.790", "FS"
   "0_1", "spare_0_1_buf", "BUFx2_ASAP7_75t_L", "14.742", "47.520", "FN"
   "0_1", "spare_0_1_nand2", "NAND2x1_ASAP7_75t_L", "15.876", "47.250", "S"
   "0_1", "spare_0_1_nor2", "NOR2x1_ASAP7_75t_L", "15.552", "47.250", "S"
   "0_1", "spare_0_1_aoi21", "AOI21x1_ASAP7_75t_L", "16.416", "47.250", "FS"
   "0_1", "spare_0_1_oai21", "OAI21x1_ASAP7_75t_L", "17.442", "47.520", "FN"
   "0_1", "spare_0_1_ao22", "AO22x1_ASAP7_75t_L", "16.848", "47.250", "S"
   "0_1", "spare_0_1_tiehi", "TIEHIx1_ASAP7_75t_L", "15.120", "46.980", "N"
   "0_1", "spare_0_1_tielo", "TIELOx1_ASAP7_75t_L", "18.900", "46.980", "N"
   "0_1", "spare_0_1_flop", "SDFHx1_ASAP7_75t_L", "19.062", "46.980", "FN"
   "0_1", "spare_0_1_tie", "TIELOx1_ASAP7_75t_L", "15.012", "47.520", "FN"
   "0_2", "spare_0_2_inv", "INVx2_ASAP7_75t_L", "15.012", "68.040", "FN"
   "0_2", "spare_0_2_buf", "BUFx2_ASAP7_75t_L", "15.228", "68.040", "FN"
   "0_2", "spare_0_2_nand2", "NAND2x1_ASAP7_75t_L", "15.498", "67.500", "FN"
   "0_2", "spare_0_2_nor2", "NOR2x1_ASAP7_75t_L", "15.174", "67.500", "FN"
   "0_2", "spare_0_2_aoi21", "AOI21x1_ASAP7_75t_L", "15.984", "67.500", "FN"
   "0_2", "spare_0_2_oai21", "OAI21x1_ASAP7_75t_L", "16.416", "67.500", "N"
   "0_2", "spare_0_2_ao22", "AO22x1_ASAP7_75t_L", "16.632", "67.770", "FS"
   "0_2", "spare_0_2_tiehi", "TIEHIx1_ASAP7_75t_L", "17.226", "67.770", "FS"
   "0_2", "spare_0_2_tielo", "TIELOx1_ASAP7_75t_L", "17.388", "67.770", "FS"
   "0_2", "spare_0_2_flop", "SDFHx2_ASAP7_75t_L", "18.738", "67.230", "S"
   "0_2", "spare_0_2_tie", "TIELOx1_ASAP7_75t_L", "15.822", "67.500", "FN"
   "0_3", "spare_0_3_inv", "INVx2_ASAP7_75t_L", "14.202", "88.560", "FN"
   "0_3", "spare_0_3_buf", "BUFx2_ASAP7_75t_L", "14.094", "88.830", "S"
   "0_3", "spare_0_3_nand2", "NAND2x1_ASAP7_75t_L", "15.444", "87.750", "FS"
   "0_3", "spare_0_3_nor2", "NOR2x1_ASAP7_75t_L", "15.552", "88.560", "N"
   "0_3", "spare_0_3_aoi21", "AOI21x1_ASAP7_75t_L", "15.930", "88.560", "FN"
   "0_3", "spare_0_3_oai21", "OAI21x1_ASAP7_75t_L", "16.578", "88.560", "N"
   "0_3", "spare_0_3_ao22", "AO22x1_ASAP7_75t_L", "17.334", "88.560", "N"
   "0_3", "spare_0_3_tiehi", "TIEHIx1_ASAP7_75t_L", "17.334", "88.830", "FS"
   "0_3", "spare_0_3_tielo", "TIELOx1_ASAP7_75t_L", "17.496", "88.290", "FS"
   "0_3", "spare_0_3_flop", "SDFHx1_ASAP7_75t_L", "17.550", "87.210", "FS"
   "0_3", "spare_0_3_tie", "TIELOx1_ASAP7_75t_L", "14.418", "88.560", "FN"
   "1_1", "spare_1_1_inv", "INVx2_ASAP7_75t_L", "41.796", "47.520", "N"
   "1_1", "spare_1_1_buf", "BUFx2_ASAP7_75t_L", "41.040", "47.520", "FN"
   "1_1", "spare_1_1_nand2", "NAND2x1_ASAP7_75t_L", "41.310", "47.520", "N"
   "1_1", "spare_1_1_nor2", "NOR2x1_ASAP7_75t_L", "41.040", "47.250", "S"
   "1_1", "spare_1_1_aoi21", "AOI21x1_ASAP7_75t_L", "41.364", "47.250", "FS"
   "1_1", "spare_1_1_oai21", "OAI21x1_ASAP7_75t_L", "41.796", "47.250", "S"
   "1_1", "spare_1_1_ao22", "AO22x1_ASAP7_75t_L", "42.390", "47.250", "FS"
   "1_1", "spare_1_1_tiehi", "TIEHIx1_ASAP7_75t_L", "42.228", "47.250", "FS"
   "1_1", "spare_1_1_tielo", "TIELOx1_ASAP7_75t_L", "42.876", "47.250", "FS"
   "1_1", "spare_1_1_flop", "SDFHx1_ASAP7_75t_L", "42.066", "46.440", "FN"
   "1_1", "spare_1_1_tie", "TIELOx1_ASAP7_75t_L", "41.634", "47.520", "FN"
   "1_3", "spare_1_3_inv", "INVx2_ASAP7_75t_L", "40.122", "88.560", "FN"
   "1_3", "spare_1_3_buf", "BUFx2_ASAP7_75t_L", "40.446", "88.290", "FS"
   "1_3", "spare_1_3_nand2", "NAND2x1_ASAP7_75t_L", "40.500", "88.830", "FS"
   "1_3", "spare_1_3_nor2", "NOR2x1_ASAP7_75t_L", "40.824", "88.830", "FS"
   "1_3", "spare_1_3_aoi21", "AOI21x1_ASAP7_75t_L", "40.716", "88.290", "S"
   "1_3", "spare_1_3_oai21", "OAI21x1_ASAP7_75t_L", "40.716", "88.020", "FN"
   "1_3", "spare_1_3_ao22", "AO22x1_ASAP7_75t_L", "40.392", "89.100", "N"
   "1_3", "spare_1_3_tiehi", "TIEHIx1_ASAP7_75t_L", "41.958", "87.750", "FS"
   "1_3", "spare_1_3_tielo", "TIELOx1_ASAP7_75t_L", "42.768", "88.830", "FS"
   "1_3", "spare_1_3_flop", "SDFHx1_ASAP7_75t_L", "40.770", "87.210", "S"
   "1_3", "spare_1_3_tie", "TIELOx1_ASAP7_75t_L", "40.338", "88.830", "FS"
   "2_0", "spare_2_0_inv", "INVx2_ASAP7_75t_L", "65.772", "15.120", "FN"
   "2_0", "spare_2_0_buf", "BUFx2_ASAP7_75t_L", "65.178", "15.120", "N"
   "2_0", "spare_2_0_nand2", "NAND2x1_ASAP7_75t_L", "65.448", "15.120", "N"
   "2_0", "spare_2_0_nor2", "NOR2x1_ASAP7_75t_L", "64.854", "15.120", "FN"
   "2_0", "spare_2_0_aoi21", "AOI21x1_ASAP7_75t_L", "64.800", "14.850", "S"
   "2_0", "spare_2_0_oai21", "OAI21x1_ASAP7_75t_L", "65.232", "14.850", "S"
   "2_0", "spare_2_0_ao22", "AO22x1_ASAP7_75t_L", "66.312", "14.850", "FS"
   "2_0", "spare_2_0_tiehi", "TIEHIx1_ASAP7_75t_L", "66.798", "14.850", "FS"
   "2_0", "spare_2_0_tielo", "TIELOx1_ASAP7_75t_L", "67.554", "15.120", "N"
   "2_0", "spare_2_0_flop", "SDFHx1_ASAP7_75t_L", "67.716", "15.120", "N"
   "2_0", "spare_2_0_tie", "TIELOx1_ASAP7_75t_L", "66.042", "15.120", "N"
   "2_1", "spare_2_1_inv", "INVx2_ASAP7_75t_L", "66.042", "41.310", "FS"
   "2_1", "spare_2_1_buf", "BUFx2_ASAP7_75t_L", "64.962", "41.040", "N"
   "2_1", "spare_2_1_nand2", "NAND2x1_ASAP7_75t_L", "64.692", "41.310", "S"
   "2_1", "spare_2_1_nor2", "NOR2x1_ASAP7_75t_L", "65.016", "41.310", "FS"
   "2_1", "spare_2_1_aoi21", "AOI21x1_ASAP7_75t_L", "66.690", "41.580", "FN"
   "2_1", "spare_2_1_oai21", "OAI21x1_ASAP7_75t_L", "66.258", "41.850", "FS"
   "2_1", "spare_2_1_ao22", "AO22x1_ASAP7_75t_L", "66.582", "41.310", "S"
   "2_1", "spare_2_1_tiehi", "TIEHIx1_ASAP7_75t_L", "69.120", "42.390", "FS"
   "2_1", "spare_2_1_tielo", "TIELOx1_ASAP7_75t_L", "67.068", "41.310", "FS"
   "2_1", "spare_2_1_flop", "SDFHx1_ASAP7_75t_L", "67.932", "41.040", "N"
   "2_1", "spare_2_1_tie", "TIELOx1_ASAP7_75t_L", "65.880", "41.310", "S"
   "2_2", "spare_2_2_inv", "INVx2_ASAP7_75t_L", "65.664", "67.770", "S"
   "2_2", "spare_2_2_buf", "BUFx2_ASAP7_75t_L", "65.880", "67.770", "S"
   "2_2", "spare_2_2_nand2", "NAND2x1_ASAP7_75t_L", "64.962", "67.500", "FN"
   "2_2", "spare_2_2_nor2", "NOR2x1_ASAP7_75t_L", "65.448", "67.500", "N"
   "2_2", "spare_2_2_aoi21", "AOI21x1_ASAP7_75t_L", "66.312", "67.770", "FS"
   "2_2", "spare_2_2_oai21", "OAI21x1_ASAP7_75t_L", "66.150", "67.500", "FN"
   "2_2", "spare_2_2_ao22", "AO22x1_ASAP7_75t_L", "67.176", "67.500", "N"
   "2_2", "spare_2_2_tiehi", "TIEHIx1_ASAP7_75t_L", "67.662", "67.500", "N"
   "2_2", "spare_2_2_tielo", "TIELOx1_ASAP7_75t_L", "67.608", "67.230", "FS"
   "2_2", "spare_2_2_flop", "SDFHx1_ASAP7_75t_L", "66.906", "67.770", "S"
   "2_2", "spare_2_2_tie", "TIELOx1_ASAP7_75t_L", "66.150", "67.770", "S"
   "2_3", "spare_2_3_inv", "INVx2_ASAP7_75t_L", "65.394", "93.690", "FS"
   "2_3", "spare_2_3_buf", "BUFx2_ASAP7_75t_L", "64.854", "93.960", "FN"
   "2_3", "spare_2_3_nand2", "NAND2x1_ASAP7_75t_L", "64.962", "93.420", "FN"
   "2_3", "spare_2_3_nor2", "NOR2x1_ASAP7_75t_L", "65.124", "93.960", "FN"
   "2_3", "spare_2_3_aoi21", "AOI21x1_ASAP7_75t_L", "65.880", "93.690", "FS"
   "2_3", "spare_2_3_oai21", "OAI21x1_ASAP7_75t_L", "66.366", "93.420", "N"
   "2_3", "spare_2_3_ao22", "AO22x1_ASAP7_75t_L", "67.068", "93.420", "N"
   "2_3", "spare_2_3_tiehi", "TIEHIx1_ASAP7_75t_L", "66.852", "93.960", "N"
   "2_3", "spare_2_3_tielo", "TIELOx1_ASAP7_75t_L", "67.446", "93.960", "N"
   "2_3", "spare_2_3_flop", "SDFHx1_ASAP7_75t_L", "67.554", "93.690", "FS"
   "2_3", "spare_2_3_tie", "TIELOx1_ASAP7_75t_L", "65.232", "93.690", "FS"
   "2_4", "spare_2_4_inv", "INVx2_ASAP7_75t_L", "64.908", "120.420", "N"
   "2_4", "spare_2_4_buf", "BUFx2_ASAP7_75t_L", "64.476", "120.420", "FN"
   "2_4", "spare_2_4_nand2", "NAND2x1_ASAP7_75t_L", "65.124", "120.420", "N"
   "2_4", "spare_2_4_nor2", "NOR2x1_ASAP7_75t_L", "65.448", "120.420", "FN"
   "2_4", "spare_2_4_aoi21", "AOI21x1_ASAP7_75t_L", "65.772", "120.420", "FN"
   "2_4", "spare_2_4_oai21", "OAI21x1_ASAP7_75t_L", "66.204", "120.420", "N"
   "2_4", "spare_2_4_ao22", "AO22x1_ASAP7_75t_L", "68.364", "120.690", "FS"
   "2_4", "spare_2_4_tiehi", "TIEHIx1_ASAP7_75t_L", "66.636", "120.420", "N"
   "2_4", "spare_2_4_tielo", "TIELOx1_ASAP7_75t_L", "68.148", "120.420", "N"
   "2_4", "spare_2_4_flop", "SDFHx1_ASAP7_75t_L", "67.284", "120.150", "FS"
   "2_4", "spare_2_4_tie", "TIELOx1_ASAP7_75t_L", "64.746", "120.420", "N"
   "3_0", "spare_3_0_inv", "INVx2_ASAP7_75t_L", "96.174", "15.390", "S"
   "3_0", "spare_3_0_buf", "BUFx2_ASAP7_75t_L", "95.634", "14.580", "FN"
   "3_0", "spare_3_0_nand2", "NAND2x1_ASAP7_75t_L", "96.336", "15.120", "FN"
   "3_0", "spare_3_0_nor2", "NOR2x1_ASAP7_75t_L", "96.660", "15.120", "N"
   "3_0", "spare_3_0_aoi21", "AOI21x1_ASAP7_75t_L", "96.822", "14.310", "S"
   "3_0", "spare_3_0_oai21", "OAI21x1_ASAP7_75t_L", "96.984", "15.120", "N"
   "3_0", "spare_3_0_ao22", "AO22x1_ASAP7_75t_L", "96.552", "15.390", "FS"
   "3_0", "spare_3_0_tiehi", "TIEHIx1_ASAP7_75t_L", "97.308", "15.660", "N"
   "3_0", "spare_3_0_tielo", "TIELOx1_ASAP7_75t_L", "99.144", "14.850", "FS"
   "3_0", "spare_3_0_flop", "SDFHx1_ASAP7_75t_L", "94.446", "13.500", "N"
   "3_0", "spare_3_0_tie", "TIELOx1_ASAP7_75t_L", "96.390", "15.390", "S"
   "3_1", "spare_3_1_inv", "INVx2_ASAP7_75t_L", "89.478", "46.980", "FN"
   "3_1", "spare_3_1_buf", "BUFx2_ASAP7_75t_L", "89.208", "46.710", "S"
   "3_1", "spare_3_1_nand2", "NAND2x1_ASAP7_75t_L", "89.694", "46.980", "N"
   "3_1", "spare_3_1_nor2", "NOR2x1_ASAP7_75t_L", "90.612", "46.710", "S"
   "3_1", "spare_3_1_aoi21", "AOI21x1_ASAP7_75t_L", "89.640", "46.710", "FS"
   "3_1", "spare_3_1_oai21", "OAI21x1_ASAP7_75t_L", "90.936", "46.710", "S"
   "3_1", "spare_3_1_ao22", "AO22x1_ASAP7_75t_L", "91.368", "46.710", "FS"
   "3_1", "spare_3_1_tiehi", "TIEHIx1_ASAP7_75t_L", "92.394", "47.520", "N"
   "3_1", "spare_3_1_tielo", "TIELOx1_ASAP7_75t_L", "91.584", "47.520", "N"
   "3_1", "spare_3_1_flop", "SDFHx1_ASAP7_75t_L", "91.800", "46.440", "FN"
   "3_1", "spare_3_1_tie", "TIELOx1_ASAP7_75t_L", "89.478", "46.710", "FS"
   "3_2", "spare_3_2_inv", "INVx2_ASAP7_75t_L", "89.154", "67.770", "S"
   "3_2", "spare_3_2_buf", "BUFx2_ASAP7_75t_L", "88.884", "67.770", "S"
   "3_2", "spare_3_2_nand2", "NAND2x1_ASAP7_75t_L", "90.234", "67.500", "FN"
   "3_2", "spare_3_2_nor2", "NOR2x1_ASAP7_75t_L", "90.342", "67.770", "FS"
   "3_2", "spare_3_2_aoi21", "AOI21x1_ASAP7_75t_L", "90.666", "67.770", "FS"
   "3_2", "spare_3_2_oai21", "OAI21x1_ASAP7_75t_L", "91.098", "67.770", "S"
   "3_2", "spare_3_2_ao22", "AO22x1_ASAP7_75t_L", "91.530", "67.770", "FS"
   "3_2", "spare_3_2_tiehi", "TIEHIx1_ASAP7_75t_L", "92.772", "67.770", "FS"
   "3_2", "spare_3_2_tielo", "TIELOx1_ASAP7_75t_L", "92.124", "67.500", "N"
   "3_2", "spare_3_2_flop", "SDFHx1_ASAP7_75t_L", "81.702", "71.280", "N"
   "3_2", "spare_3_2_tie", "TIELOx1_ASAP7_75t_L", "89.370", "67.770", "FS"
   "3_3", "spare_3_3_inv", "INVx2_ASAP7_75t_L", "89.208", "88.830", "S"
   "3_3", "spare_3_3_buf", "BUFx2_ASAP7_75t_L", "89.424", "88.830", "FS"
   "3_3", "spare_3_3_nand2", "NAND2x1_ASAP7_75t_L", "89.802", "88.560", "N"
   "3_3", "spare_3_3_nor2", "NOR2x1_ASAP7_75t_L", "90.018", "88.830", "FS"
   "3_3", "spare_3_3_aoi21", "AOI21x1_ASAP7_75t_L", "90.342", "88.830", "S"
   "3_3", "spare_3_3_oai21", "OAI21x1_ASAP7_75t_L", "91.044", "87.750", "FS"
   "3_3", "spare_3_3_ao22", "AO22x1_ASAP7_75t_L", "90.504", "89.100", "FN"
   "3_3", "spare_3_3_tiehi", "TIEHIx1_ASAP7_75t_L", "91.098", "88.830", "FS"
   "3_3", "spare_3_3_tielo", "TIELOx1_ASAP7_75t_L", "92.394", "88.290", "FS"
   "3_3", "spare_3_3_flop", "SDFHx1_ASAP7_75t_L", "93.852", "88.290", "S"
   "3_3", "spare_3_3_tie", "TIELOx1_ASAP7_75t_L", "89.100", "88.560", "N"
   "3_4", "spare_3_4_inv", "INVx2_ASAP7_75t_L", "96.444", "120.150", "S"
   "3_4", "spare_3_4_buf", "BUFx2_ASAP7_75t_L", "96.174", "120.150", "S"
   "3_4", "spare_3_4_nand2", "NAND2x1_ASAP7_75t_L", "96.228", "120.420", "FN"
   "3_4", "spare_3_4_nor2", "NOR2x1_ASAP7_75t_L", "95.688", "120.150", "S"
   "3_4", "spare_3_4_aoi21", "AOI21x1_ASAP7_75t_L", "95.796", "120.420", "N"
   "3_4", "spare_3_4_oai21", "OAI21x1_ASAP7_75t_L", "96.066", "120.690", "S"
   "3_4", "spare_3_4_ao22", "AO22x1_ASAP7_75t_L", "96.336", "120.960", "N"
   "3_4", "spare_3_4_tiehi", "TIEHIx1_ASAP7_75t_L", "98.820", "120.960", "N"
   "3_4", "spare_3_4_tielo", "TIELOx1_ASAP7_75t_L", "98.172", "120.690", "FS"
   "3_4", "spare_3_4_flop", "SDFHx1_ASAP7_75t_L", "97.146", "121.770", "S"
   "3_4", "spare_3_4_tie", "TIELOx1_ASAP7_75t_L", "96.012", "120.150", "FS"
   "4_1", "spare_4_1_inv", "INVx2_ASAP7_75t_L", "114.696", "47.250", "S"
   "4_1", "spare_4_1_buf", "BUFx2_ASAP7_75t_L", "114.642", "47.520", "FN"
   "4_1", "spare_4_1_nand2", "NAND2x1_ASAP7_75t_L", "115.074", "47.250", "FS"
   "4_1", "spare_4_1_nor2", "NOR2x1_ASAP7_75t_L", "115.236", "46.980", "N"
   "4_1", "spare_4_1_aoi21", "AOI21x1_ASAP7_75t_L", "115.398", "47.250", "FS"
   "4_1", "spare_4_1_oai21", "OAI21x1_ASAP7_75t_L", "117.666", "47.250", "FS"
   "4_1", "spare_4_1_ao22", "AO22x1_ASAP7_75t_L", "117.180", "47.250", "S"
   "4_1", "spare_4_1_tiehi", "TIEHIx1_ASAP7_75t_L", "116.262", "47.520", "N"
   "4_1", "spare_4_1_tielo", "TIELOx1_ASAP7_75t_L", "117.882", "46.980", "N"
   "4_1", "spare_4_1_flop", "SDFHx1_ASAP7_75t_L", "115.884", "46.980", "FN"
   "4_1", "spare_4_1_tie", "TIELOx1_ASAP7_75t_L", "114.912", "47.250", "S"
   "4_2", "spare_4_2_inv", "INVx2_ASAP7_75t_L", "113.994", "67.770", "FS"
   "4_2", "spare_4_2_buf", "BUFx2_ASAP7_75t_L", "114.534", "67.770", "S"
   "4_2", "spare_4_2_nand2", "NAND2x1_ASAP7_75t_L", "114.804", "67.770", "FS"
   "4_2", "spare_4_2_nor2", "NOR2x1_ASAP7_75t_L", "115.128", "67.770", "FS"
   "4_2", "spare_4_2_aoi21", "AOI21x1_ASAP7_75t_L", "115.452", "67.770", "S"
   "4_2", "spare_4_2_oai21", "OAI21x1_ASAP7_75t_L", "115.884", "67.770", "FS"
   "4_2", "spare_4_2_ao22", "AO22x1_ASAP7_75t_L", "116.370", "67.500", "N"
   "4_2", "spare_4_2_tiehi", "TIEHIx1_ASAP7_75t_L", "116.370", "68.310", "FS"
   "4_2", "spare_4_2_tielo", "TIELOx1_ASAP7_75t_L", "116.046", "68.580", "N"
   "4_2", "spare_4_2_flop", "SDFHx1_ASAP7_75t_L", "117.342", "68.040", "N"
   "4_2", "spare_4_2_tie", "TIELOx1_ASAP7_75t_L", "113.832", "67.770", "FS"
   "4_3", "spare_4_3_inv", "INVx2_ASAP7_75t_L", "114.480", "88.830", "FS"
   "4_3", "spare_4_3_buf", "BUFx2_ASAP7_75t_L", "115.290", "88.290", "S"
   "4_3", "spare_4_3_nand2", "NAND2x1_ASAP7_75t_L", "115.182", "88.830", "S"
   "4_3", "spare_4_3_nor2", "NOR2x1_ASAP7_75t_L", "114.858", "88.830", "FS"
   "4_3", "spare_4_3_aoi21", "AOI21x1_ASAP7_75t_L", "115.560", "88.290", "S"
   "4_3", "spare_4_3_oai21", "OAI21x1_ASAP7_75t_L", "115.506", "89.100", "N"
   "4_3", "spare_4_3_ao22", "AO22x1_ASAP7_75t_L", "117.450", "88.290", "FS"
   "4_3", "spare_4_3_tiehi", "TIEHIx1_ASAP7_75t_L", "116.802", "88.560", "N"
   "4_3", "spare_4_3_tielo", "TIELOx1_ASAP7_75t_L", "117.180", "88.020", "N"
   "4_3", "spare_4_3_flop", "SDFHx1_ASAP7_75t_L", "113.886", "88.290", "FS"
   "4_3", "spare_4_3_tie", "TIELOx1_ASAP7_75t_L", "114.318", "88.830", "FS"
