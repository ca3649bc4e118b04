db6d2ec04e720b2c267cfb4a40bf22d3aa43c19b4a5150812000a88ce713d92d  yuma_plu.def
2295f73270f6d943822bf741194fa339fad3d1fe7fcd236b167827c1c3b46c54  yuma_plu.v
