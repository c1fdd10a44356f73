check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,508.9,hin_data[182],func SS,257.5,202.2,600,342.5,0
setup,u_engine0,hout_*,514,288.2,hout_valid,func SS,446.5,235.3,590,143.5,0
setup,u_engine0,cfg_* in,14,516.0,cfg_freeze,func SS,282.1,171.9,490,207.9,0
setup,u_engine0,cfg_* out,33,539.7,cfg_ring_data[20],func SS,258.3,172.0,640,381.7,0
setup,u_engine0,rst_n,1,663.0,rst_n,func SS,162.9,144.1,250,87.1,0
setup,u_engine0,scan in,4,423.1,scan_in[0],func SS,377.2,159.6,620,242.8,0
setup,u_engine0,scan_out,4,356.8,scan_out[3],func SS,362.2,239.3,540,177.8,0
setup,u_engine1,hin_*,514,340.1,hin_data[364],func SS,396.3,211.2,600,203.7,0
setup,u_engine1,hout_*,514,426.6,hout_valid,func SS,319.4,224.0,590,270.6,0
setup,u_engine1,cfg_* in,14,493.8,cfg_freeze,func SS,283.7,192.5,490,206.3,0
setup,u_engine1,cfg_* out,33,304.8,cfg_ring_data[10],func SS,478.1,187.1,640,161.9,0
setup,u_engine1,rst_n,1,651.1,rst_n,func SS,174.4,144.5,250,75.6,0
setup,u_engine1,scan in,4,403.9,scan_in[0],func SS,408.5,147.7,620,211.5,0
setup,u_engine1,scan_out,4,299.6,scan_out[2],func SS,410.3,260.2,540,129.7,0
setup,u_engine2,hin_*,514,484.4,hin_data[393],func SS,296.7,189.0,600,303.3,0
setup,u_engine2,hout_*,514,272.9,hout_data[505],func SS,488.3,208.8,590,101.7,0
setup,u_engine2,cfg_* in,14,524.9,cfg_freeze,func SS,279.2,165.8,490,210.8,0
setup,u_engine2,cfg_* out,33,233.1,cfg_ring_data[14],func SS,521.5,215.3,640,118.5,0
setup,u_engine2,rst_n,1,660.0,rst_n,func SS,163.6,146.3,250,86.4,0
setup,u_engine2,scan in,4,383.3,scan_in[3],func SS,372.4,214.3,620,247.6,0
setup,u_engine2,scan_out,4,374.0,scan_out[3],func SS,333.0,237.6,540,207.0,0
setup,u_engine3,hin_*,514,317.9,hin_data[56],func SS,434.9,217.2,600,165.1,0
setup,u_engine3,hout_*,450,374.9,hout_data[327],func SS,408.8,186.3,590,181.2,0
setup,u_engine3,cfg_* in,14,621.2,cfg_offset[0],func SS,174.1,174.7,490,315.9,0
setup,u_engine3,cfg_* out,33,641.5,cfg_ring_valid,func SS,172.6,155.9,640,467.4,0
setup,u_engine3,rst_n,1,664.1,rst_n,func SS,161.7,144.2,250,88.3,0
setup,u_engine3,scan in,4,395.2,scan_in[2],func SS,409.7,165.1,620,210.3,0
setup,u_engine3,scan_out,4,369.4,scan_out[3],func SS,362.6,238.0,540,177.4,0
hold,u_engine0,hin_*,450,40.1,hin_data[90],func FF,3.0,48.8,0,3.0,0
hold,u_engine0,hout_*,514,76.5,hout_data[511],func FF,42.2,53.5,-15,57.2,0
hold,u_engine0,cfg_* in,14,53.4,cfg_ring_address[1],func FF,16.6,44.8,0,16.6,0
hold,u_engine0,cfg_* out,33,61.2,cfg_ring_data[0],func SS,21.6,79.5,-15,36.6,0
hold,u_engine0,rst_n,1,46.8,rst_n,func FF,17.3,37.5,0,17.3,0
hold,u_engine0,scan in,4,142.9,scan_in[3],func FF,85.9,65.0,0,85.9,0
hold,u_engine0,scan_out,4,154.7,scan_out[2],func FF,93.7,69.0,0,93.7,0
hold,u_engine1,hin_*,514,58.0,hin_data[68],func FF,14.4,52.8,0,14.4,0
hold,u_engine1,hout_*,514,56.4,hout_data[0],func SS,11.6,105.9,-15,26.6,0
hold,u_engine1,cfg_* in,14,54.0,cfg_ring_read,func FF,18.6,43.4,0,18.6,0
hold,u_engine1,cfg_* out,33,105.1,cfg_ring_data[0],func FF,76.6,36.6,-15,91.6,0
hold,u_engine1,rst_n,1,50.6,rst_n,func FF,21.8,36.7,0,21.8,0
hold,u_engine1,scan in,4,165.7,scan_in[3],func FF,125.1,54.9,0,125.1,0
hold,u_engine1,scan_out,4,213.7,scan_out[0],func FF,139.1,82.7,0,139.1,0
hold,u_engine2,hin_*,514,30.9,hin_data[511],func FF,-4.5,46.1,0,-4.5,76
hold,u_engine2,hout_*,514,84.3,hout_data[0],func FF,46.2,46.1,-15,61.2,0
hold,u_engine2,cfg_* in,14,50.5,cfg_ring_address[6],func FF,15.8,42.7,0,15.8,0
hold,u_engine2,cfg_* out,33,122.7,cfg_ring_data[0],func FF,92.6,38.1,-15,107.6,0
hold,u_engine2,rst_n,1,46.0,rst_n,func FF,15.9,38.1,0,15.9,0
hold,u_engine2,scan in,4,133.0,scan_in[2],func FF,95.8,45.2,0,95.8,0
hold,u_engine2,scan_out,4,207.4,scan_out[0],func FF,130.6,84.8,0,130.6,0
hold,u_engine3,hin_*,514,48.6,hin_data[499],func FF,11.4,48.0,0,11.4,0
hold,u_engine3,hout_*,450,58.0,hout_data[203],func SS,28.6,83.1,-15,43.6,0
hold,u_engine3,cfg_* in,14,44.2,cfg_offset[3],func FF,9.5,45.6,0,9.5,0
hold,u_engine3,cfg_* out,33,52.0,cfg_ring_data[3],func SS,-6.6,95.7,-15,8.4,0
hold,u_engine3,rst_n,1,47.1,rst_n,func FF,17.3,37.8,0,17.3,0
hold,u_engine3,scan in,4,135.4,scan_in[0],func FF,86.6,56.9,0,86.6,0
hold,u_engine3,scan_out,4,156.8,scan_out[2],func FF,95.7,69.1,0,95.7,0
